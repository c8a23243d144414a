// Polyphase synthesis bank, one antenna
module synthesis_bank
  import station_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       in_valid,
  input  logic                       in_run_start,
  input  logic                       in_hop_first,
  input  logic [5:0]                 in_bin,
  input  logic [5:0]                 in_hop,
  input  logic signed [11:0]         in_h_re,
  input  logic signed [11:0]         in_h_im,
  input  logic signed [11:0]         in_v_re,
  input  logic signed [11:0]         in_v_im,

  input  logic [GROUPS-1:0][2:0]     shift_h,
  input  logic [GROUPS-1:0][2:0]     shift_v,

  output logic                       out_valid,
  output logic                       out_run_start,
  output logic signed [SAMPLE_W-1:0] out_h,
  output logic signed [SAMPLE_W-1:0] out_v
);
endmodule
