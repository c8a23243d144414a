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
    // Split a line longer than 16 words into segments of 16, so that a
    // distributed memory needs no read multiplexer. Each segment reads one
    // slot ahead of the write pointer, so the one-cycle read latency makes
    // its delay exactly its depth. The read and write addresses always
    // differ, so the memory needs no read-during-write bypass.
    localparam int SEGMENTS = (DEPTH + 15) / 16;
    localparam int SEGMENT  = DEPTH / SEGMENTS;
    localparam int AW       = $clog2(SEGMENT);

    if (SEGMENT * SEGMENTS != DEPTH) begin : depth_check
      $error("a delay line longer than 16 words must split into equal segments");
    end

    logic [AW-1:0] pointer;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) pointer <= '0;
      else        pointer <= pointer + 1'b1;

    logic [SEGMENTS:0][WIDTH-1:0] tap;

    assign tap[0]   = in_data;
    assign out_data = tap[SEGMENTS];

    for (genvar k = 0; k < SEGMENTS; k++) begin : segment
      mem_sdp #(.WIDTH(WIDTH), .DEPTH(SEGMENT), .COLLISION_FREE(1'b1)) line (
        .clk   (clk),
        .we    (1'b1),
        .waddr (pointer),
        .wdata (tap[k]),
        .re    (1'b1),
        .raddr (pointer + 1'b1),
        .rdata (tap[k+1])
      );
    end
  end else begin : chain
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      stage[0] <= in_data;
      for (int k = 1; k < DEPTH; k++) stage[k] <= stage[k-1];
    end

    assign out_data = stage[DEPTH-1];
  end

endmodule
