// Median-power RFI flagger and pulsed-RFI detector, one channel
module rfi_flagger
  import station_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic                 in_run_start,
  input  logic                 in_hop_first,
  input  logic                 in_settled,
  input  logic [5:0]           in_bin,
  input  logic [5:0]           in_hop,
  input  logic signed [11:0]   in_re,
  input  logic signed [11:0]   in_im,
  input  logic                 in_bad,

  input  logic [3:0]           step_shift,
  input  logic [23:0]          floor_level,
  input  logic [7:0]           ratio,
  input  logic [6:0]           broadband_count,
  input  logic [BINS-1:0]      band_mask,
  input  logic [3:0]           integration_log2,
  input  logic [3:0]           time_constant,
  input  logic [7:0]           pulse_num,
  input  logic [7:0]           pulse_den,
  input  logic                 clear_counters,

  output logic                 out_valid,
  output logic                 out_run_start,
  output logic                 out_hop_first,
  output logic                 out_settled,
  output logic [5:0]           out_bin,
  output logic [5:0]           out_hop,
  output logic signed [11:0]   out_re,
  output logic signed [11:0]   out_im,

  // one pulse per frame whose flag is decided
  output logic                 frame_valid,
  output logic [2:0]           frame_index,
  output logic                 frame_flag,
  output logic [31:0]          frame_count,

  // status reads: addr[6] selects integrated power, addr[5:0] the bin
  input  logic                 stat_req,
  input  logic [6:0]           stat_addr,
  output logic                 stat_ack,
  output logic [31:0]          stat_data
);
endmodule
