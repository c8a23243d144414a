// Station core
module station_core
  import station_pkg::*;
#(
  parameter int TRACE = 2048
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     host_clk,
  input  logic                                     host_rst_n,
  input  logic                                     continuous,
  input  logic                                     hold,

  input  logic                                     in_valid,
  input  logic                                     in_first,
  input  logic [TAG_W-1:0]                         in_tag,
  input  logic signed [CHANNELS-1:0][SAMPLE_W-1:0] in_sample,

  input  logic                                     reg_req,
  input  logic                                     reg_we,
  input  logic [10:0]                              reg_addr,
  input  logic [31:0]                              reg_wdata,
  output logic                                     reg_ack,
  output logic [31:0]                              reg_rdata,

  input  logic [BUFFERS-1:0]                       buf_free,
  output logic [BUFFERS-1:0]                       buf_full,
  output logic [BUFFERS-1:0][TAG_W-1:0]            buf_tag,
  output logic [BUFFERS-1:0][BEAMS-1:0]            buf_beams,
  output logic [BUFFERS-1:0][CHANNELS-1:0]         buf_rfi,

  input  logic [1:0]                               evt_rd_buf,
  input  logic [2:0]                               evt_rd_chan,
  input  logic [$clog2(TRACE)-1:0]                 evt_rd_addr,
  output logic [SAMPLE_W-1:0]                      evt_rd_data,

  output logic [31:0]                              probe
);
endmodule
