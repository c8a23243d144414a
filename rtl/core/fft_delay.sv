// FFT fixed delay line
module fft_delay #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH >= 8) begin : ram
    localparam int AW = $clog2(DEPTH);

    // Read one slot ahead of the write pointer, so the one-cycle read
    // latency makes the delay exactly DEPTH. The read and write addresses
    // always differ, so the memory needs no read-during-write bypass.
    logic [AW-1:0] pointer;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) pointer <= '0;
      else        pointer <= pointer + 1'b1;

    mem_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .COLLISION_FREE(1'b1)) line (
      .clk   (clk),
      .we    (1'b1),
      .waddr (pointer),
      .wdata (in_data),
      .re    (1'b1),
      .raddr (pointer + 1'b1),
      .rdata (out_data)
    );
  end else begin : chain
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      stage[0] <= in_data;
      for (int k = 1; k < DEPTH; k++) stage[k] <= stage[k-1];
    end

    assign out_data = stage[DEPTH-1];
  end

endmodule
