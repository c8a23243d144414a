// Polyphase analysis bank, one antenna
module analysis_bank
  import station_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       in_valid,
  input  logic                       in_run_start,
  input  logic signed [SAMPLE_W-1:0] in_h,
  input  logic signed [SAMPLE_W-1:0] in_v,

  input  logic [GROUPS-1:0][3:0]     shift_h,
  input  logic [GROUPS-1:0][3:0]     shift_v,

  output logic                       out_valid,
  output logic                       out_run_start,
  output logic                       out_hop_first,
  output logic                       out_settled,
  output logic [5:0]                 out_bin,
  output logic [5:0]                 out_hop,
  output logic signed [11:0]         out_h_re,
  output logic signed [11:0]         out_h_im,
  output logic                       out_h_bad,
  output logic signed [11:0]         out_v_re,
  output logic signed [11:0]         out_v_im,
  output logic                       out_v_bad
);
endmodule
