// Hilbert envelopes, antenna sums, delays and beam sums
module envelope_beamformer
  import station_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     in_valid,
  input  logic                                     in_run_start,
  input  logic signed [CHANNELS-1:0][SAMPLE_W-1:0] in_sample,

  input  logic [ANTENNAS-1:0][8:0]                 align_delay,
  input  logic [BEAMS-1:0][ANTENNAS-1:0][5:0]      beam_delay,

  output logic                                     out_valid,
  output logic                                     out_run_start,
  output logic [BEAMS-1:0][BEAM_W-1:0]             out_beam,
  output logic [BEAMS-1:0]                         out_settled
);
endmodule
