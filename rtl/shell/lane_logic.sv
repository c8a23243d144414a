// Lane logic of one ADC side
module lane_logic #(
  parameter bit LEFT     = 1'b1,
  parameter int LANES    = 16,
  parameter int CHANNELS = 4,
  parameter int SETTINGS_W = LANES * 8 + 7 + 8 + 16
) (
  input  logic                          lane_clk,
  input  logic                          lane_rst_n,
  input  logic [LANES+1:0][3:0]         word,
  output logic                          delay_loadn,
  output logic [LANES+1:0]              delay_move,
  output logic                          delay_direction,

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

  localparam int FCO = LANES;
  localparam int PPS = LANES + 1;

  // Take the host's held settings a clock after the synchronized request is seen, from a
  // registered take, and answer once the copy is loaded.
  logic [LANES-1:0][7:0] lane_trim;
  logic [6:0]            pps_delay;
  logic signed [7:0]     skew;
  logic [15:0]           tolerance;
  logic                  settings_seen, settings_before, settings_take;

  sync_level u_settings_req (.clk(lane_clk), .rst_n(lane_rst_n), .async_in(settings_req), .sync_out(settings_seen));

  (* keep *) always_ff @(posedge lane_clk or negedge lane_rst_n)
    if (!lane_rst_n) begin
      settings_before <= 1'b0;
      settings_take   <= 1'b0;
      settings_ack    <= 1'b0;
    end else begin
      settings_before <= settings_seen;
      settings_take   <= settings_seen && !settings_before;
      if (settings_take)       settings_ack <= 1'b1;
      else if (!settings_seen) settings_ack <= 1'b0;
    end

  always_ff @(posedge lane_clk or negedge lane_rst_n)
    if (!lane_rst_n)        {lane_trim, pps_delay, skew, tolerance} <= '0;
    else if (settings_take) {lane_trim, pps_delay, skew, tolerance} <= settings;

  // gearbox
  logic                  slip;
  logic                  pair_valid;
  logic [LANES+1:0][5:0] pair;

  lane_gearbox #(.LINES(LANES + 2)) u_gearbox (
    .clk       (lane_clk),
    .rst_n     (lane_rst_n),
    .word      (word),
    .slip      (slip),
    .pair_valid(pair_valid),
    .pair      (pair)
  );

  // training and frame check
  lane_train #(.LANES(LANES)) u_train (
    .clk            (lane_clk),
    .rst_n          (lane_rst_n),
    .fco_word       (word[FCO]),
    .pair_valid     (pair_valid),
    .fco_pair       (pair[FCO]),
    .lane_trim      (lane_trim),
    .pps_delay      (pps_delay),
    .delay_loadn    (delay_loadn),
    .delay_move     (delay_move),
    .delay_direction(delay_direction),
    .slip           (slip),
    .locked         (locked),
    .fco_delay      (fco_delay),
    .fco_errors     (fco_errors)
  );

  // assemble two 12-bit samples per channel, lane 0 carrying the MSBs
  logic [CHANNELS-1:0][23:0] samples;

  always_comb
    for (int c = 0; c < CHANNELS; c++)
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 3; k++) begin
          samples[c][11 - 3 * l - k]      = pair[4 * c + l][k];
          samples[c][12 + 11 - 3 * l - k] = pair[4 * c + l][3 + k];
        end

  // Register the time base inputs once, so the gearbox and the training lock reach it through
  // one flop each instead of the lock gate. Pairs, PPS bits and the arm level are delayed alike.
  logic                      base_arm;
  logic                      base_valid;
  logic [5:0]                base_pps;
  logic [CHANNELS*24-1:0]    base_data;

  always_ff @(posedge lane_clk or negedge lane_rst_n)
    if (!lane_rst_n) begin
      base_arm   <= 1'b0;
      base_valid <= 1'b0;
    end else begin
      base_arm   <= arm && locked;
      base_valid <= pair_valid && locked;
    end

  always_ff @(posedge lane_clk) begin
    base_pps  <= pair[PPS];
    base_data <= samples;
  end

  // time base
  logic                      count_valid;
  logic [CHANNELS*24-1:0]    count_data;
  logic [47:0]               count;
  logic                      count_first;
  logic                      count_take;

  time_base #(.LEFT(LEFT), .DATA_W(CHANNELS * 24)) u_time_base (
    .clk        (lane_clk),
    .rst_n      (lane_rst_n),
    .arm        (base_arm),
    .pair_valid (base_valid),
    .pair_pps   (base_pps),
    .pair_data  (base_data),
    .ref_valid  (ref_valid),
    .ref_bit    (ref_bit),
    .skew       (skew),
    .tolerance  (tolerance),
    .decided    (decided),
    .decided_bit(decided_bit),
    .table_we   (table_we),
    .table_waddr(table_waddr),
    .table_wdata(table_wdata),
    .table_re   (table_re),
    .table_raddr(table_raddr),
    .table_rdata(table_rdata),
    .running    (running),
    .out_valid  (count_valid),
    .out_data   (count_data),
    .out_count  (count),
    .out_first  (count_first),
    .out_take   (count_take),
    .edge_bit   (edge_bit),
    .latch      (latch),
    .interval   (interval),
    .missing    (missing),
    .filled     (filled),
    .ignored    (ignored),
    .reacquired (reacquired),
    .alarms     (alarms),
    .moved      (moved)
  );

  // PPS level for the host second count
  always_ff @(posedge lane_clk or negedge lane_rst_n)
    if (!lane_rst_n) pps_copy <= 1'b0;
    else             pps_copy <= word[PPS] != 4'd0;

  // Register a copy of lock for the write gate, because it reaches all 24 block RAM enables. A
  // window that loses lock is discarded either way, so the extra clock changes nothing.
  logic write_locked;

  always_ff @(posedge lane_clk or negedge lane_rst_n)
    if (!lane_rst_n) write_locked <= 1'b0;
    else             write_locked <= locked;

  // window buffer
  bridge_write #(.CHANNELS(CHANNELS)) u_bridge (
    .lane_clk  (lane_clk),
    .lane_rst_n(lane_rst_n),
    .flush     (flush),
    .running   (running && write_locked),
    .in_valid  (count_valid),
    .in_count  (count),
    .in_first  (count_first),
    .in_take   (count_take),
    .in_pair   (count_data),
    .full      (full),
    .tag       (tag),
    .busy      (busy),
    .flushed   (flushed),
    .overruns  (overruns),
    .core_clk  (core_clk),
    .rd_enable (rd_enable),
    .rd_address(rd_address),
    .rd_pair   (rd_pair)
  );

endmodule
