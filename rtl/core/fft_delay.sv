// FFT fixed delay lines
module fft_delay #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1,
  parameter int LANES = 1,
  // the top BLOCK_WIDTH bits of each word go to a memory macro
  parameter int BLOCK_WIDTH = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0][WIDTH-1:0] in_data,
  output logic [LANES-1:0][WIDTH-1:0] out_data
);

  if (DEPTH >= 8) begin : ram
    // Split a line longer than 16 words into segments of 16, so that a
    // distributed memory needs no read multiplexer. Each segment reads one
    // slot ahead of the write pointer, so the one-cycle read latency makes
    // its delay exactly its depth. The read and write addresses always
    // differ, so the memory needs no read-during-write bypass. A single
    // segment of another depth up to 16 reads DEPTH - 1 slots behind the
    // pointer in a memory of the next power of two.
    localparam int SEGMENTS = (DEPTH + 15) / 16;
    localparam int SEGMENT  = DEPTH / SEGMENTS;
    localparam int SW       = $clog2(SEGMENT);
    localparam int AW       = BLOCK_WIDTH > 0 ? $clog2(DEPTH) : SW;
    localparam int LUT_W    = WIDTH - BLOCK_WIDTH;

    if (SEGMENT * SEGMENTS != DEPTH || (SEGMENTS > 1 && (1 << SW) != SEGMENT) ||
        (BLOCK_WIDTH > 0 && (1 << AW) != DEPTH))
    begin : depth_check
      $error("a delay line must split into equal power-of-two segments");
    end

    if (BLOCK_WIDTH < 0 || BLOCK_WIDTH > WIDTH) begin : width_check
      $error("a delay line cannot keep more bits in a macro than its width");
    end

    // One pointer serves every lane and segment, and a segment uses its low bits.
    logic [AW-1:0] pointer, next;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) pointer <= '0;
      else        pointer <= pointer + 1'b1;

    assign next = pointer + AW'((1 << SW) + 1 - SEGMENT);

    for (genvar l = 0; l < LANES; l++) begin : lane
      if (LUT_W > 0) begin : distributed
        logic [SEGMENTS:0][LUT_W-1:0] tap;

        assign tap[0] = in_data[l][LUT_W-1:0];
        assign out_data[l][LUT_W-1:0] = tap[SEGMENTS];

        for (genvar k = 0; k < SEGMENTS; k++) begin : segment
          mem_sdp #(.WIDTH(LUT_W), .DEPTH(1 << SW), .COLLISION_FREE(1'b1)) line (
            .clk   (clk),
            .we    (1'b1),
            .waddr (pointer[SW-1:0]),
            .wdata (tap[k]),
            .re    (1'b1),
            .raddr (next[SW-1:0]),
            .rdata (tap[k+1])
          );
        end
      end

      if (BLOCK_WIDTH > 0) begin : block
        mem_sdp #(.WIDTH(BLOCK_WIDTH), .DEPTH(DEPTH), .COLLISION_FREE(1'b1), .MACRO(1'b1)) line (
          .clk   (clk),
          .we    (1'b1),
          .waddr (pointer),
          .wdata (in_data[l][WIDTH-1:LUT_W]),
          .re    (1'b1),
          .raddr (next),
          .rdata (out_data[l][WIDTH-1:LUT_W])
        );
      end
    end
  end else begin : chain
    logic [LANES-1:0][WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      stage[0] <= in_data;
      for (int k = 1; k < DEPTH; k++) stage[k] <= stage[k-1];
    end

    assign out_data = stage[DEPTH-1];
  end

endmodule
