// CAPTURE_POST flag across the command snapshot
module post_flag #(
  parameter bit FLAG_LOW_BITS = 1'b0
) (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  input  logic [5:0]  control,
  input  logic [23:0] post
);

  logic        post_nonzero;
  logic [30:0] command;
  logic        command_valid;

  // FLAG_LOW_BITS leaves bit 0 out of the flag, which the proof must catch
  assign post_nonzero = FLAG_LOW_BITS ? post[23:1] != '0 : post != '0;

  cdc_snapshot #(.WIDTH(31)) u_command (
    .src_clk(host_clk), .src_rst_n(host_rst_n), .src_data({post_nonzero, control, post}),
    .dst_clk(sdram_clk), .dst_rst_n(sdram_rst_n), .dst_data(command), .dst_valid(command_valid)
  );

  // start both domains in reset
  logic started = 1'b0;

  always_ff @(posedge host_clk) started <= 1'b1;

  always_comb if (!started) assume (!host_rst_n && !sdram_rst_n);

  always_comb assert (command[30] == (command[23:0] != '0));

endmodule
