// ADC side: pins, lane logic and window buffer
module lane_side #(
  parameter bit LEFT     = 1'b1,
  parameter int LANES    = 16,
  parameter int CHANNELS = 4,
  parameter int SETTINGS_W = LANES * 8 + 7 + 8 + 16
) (
  input  logic                          eclk,
  input  logic                          lane_clk,
  input  logic                          lane_rst_n,
  input  logic                          gearing_reset,
  input  logic [LANES-1:0]              pin_lane,
  input  logic                          pin_fco,
  input  logic                          pin_pps,

  input  logic [SETTINGS_W-1:0]         settings,
  input  logic                          settings_req,
  output logic                          settings_ack,
  input  logic                          arm,
  input  logic                          flush,
  input  logic                          ref_valid,
  input  logic [1:0]                    ref_bit,
  output logic                          decided,
  output logic [1:0]                    decided_bit,
  output logic                          table_we,
  output logic [5:0]                    table_waddr,
  output logic [3:0]                    table_wdata,
  output logic                          table_re,
  output logic [1:0][4:0]               table_raddr,
  input  logic [1:0][3:0]               table_rdata,

  output logic                          locked,
  output logic                          running,
  output logic                          flushed,
  output logic [6:0]                    fco_delay,
  output logic [31:0]                   fco_errors,
  output logic [31:0]                   overruns,
  output logic [1:0]                    edge_bit,
  output logic [47:0]                   latch,
  output logic [31:0]                   interval,
  output logic [31:0]                   missing,
  output logic                          filled,
  output logic                          pps_copy,
  output logic [31:0]                   ignored,
  output logic [31:0]                   reacquired,
  output logic [31:0]                   alarms,
  output logic [31:0]                   moved,

  output logic [1:0]                    full,
  output logic [1:0][47:0]              tag,
  input  logic [1:0]                    busy,
  input  logic                          core_clk,
  input  logic                          rd_enable,
  input  logic [11:0]                   rd_address,
  output logic [CHANNELS-1:0][23:0]     rd_pair
);

  logic [LANES+1:0][3:0] word;
  logic                  delay_loadn;
  logic [LANES+1:0]      delay_move;
  logic                  delay_direction;

  lane_io #(.LINES(LANES + 2)) u_io (
    .eclk           (eclk),
    .lane_clk       (lane_clk),
    .gearing_reset  (gearing_reset),
    .pin            ({pin_pps, pin_fco, pin_lane}),
    .delay_loadn    (delay_loadn),
    .delay_move     (delay_move),
    .delay_direction(delay_direction),
    .word           (word)
  );

  lane_logic #(.LEFT(LEFT), .LANES(LANES), .CHANNELS(CHANNELS), .SETTINGS_W(SETTINGS_W)) u_logic (
    .lane_clk, .lane_rst_n, .word, .delay_loadn, .delay_move, .delay_direction,
    .settings, .settings_req, .settings_ack, .arm, .flush, .ref_valid, .ref_bit,
    .decided, .decided_bit, .table_we, .table_waddr, .table_wdata, .table_re, .table_raddr,
    .table_rdata, .locked, .running, .flushed, .fco_delay, .fco_errors,
    .overruns, .edge_bit, .latch, .interval, .missing, .filled, .pps_copy, .ignored, .reacquired,
    .alarms, .moved, .full, .tag, .busy, .core_clk, .rd_enable, .rd_address, .rd_pair
  );

endmodule
