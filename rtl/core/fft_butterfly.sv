// FFT delay-commutator butterfly
module fft_butterfly #(
  parameter int WIDTH   = 16,
  parameter int DEPTH   = 1,
  parameter bit ROTATE  = 1'b0,
  parameter bit INVERSE = 1'b0,
  parameter int LANES   = 1,
  parameter int BLOCK_WIDTH = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    second_half,
  input  logic signed [WIDTH-1:0] upper_re [LANES],
  input  logic signed [WIDTH-1:0] upper_im [LANES],
  input  logic signed [WIDTH-1:0] lower_re [LANES],
  input  logic signed [WIDTH-1:0] lower_im [LANES],
  output logic signed [WIDTH:0]   sum_re [LANES],
  output logic signed [WIDTH:0]   sum_im [LANES],
  output logic signed [WIDTH:0]   diff_re [LANES],
  output logic signed [WIDTH:0]   diff_im [LANES]
);

  // Delay the lower lane, and after the commutator the first operand of
  // each pair, in one set of lines that shares its pointer.
  logic [LANES-1:0][2*WIDTH-1:0] lower_word, late_word, cross_word, first_word;

  fft_delay #(.WIDTH(2 * WIDTH), .DEPTH(DEPTH), .LANES(2 * LANES), .BLOCK_WIDTH(BLOCK_WIDTH)) lines (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({cross_word, lower_word}),
    .out_data ({first_word, late_word})
  );

  // Rotate the second operand of lower-lane pairs by -j (+j inverse) by
  // swapping its parts and the add and subtract, so no negation is built.
  logic rotate, negate_re, negate_im;

  assign rotate    = ROTATE && !second_half;
  assign negate_re = rotate && INVERSE;
  assign negate_im = rotate && !INVERSE;

  // add or subtract
  function automatic logic signed [WIDTH:0] add_sub(input logic signed [WIDTH-1:0] a,
                                                    input logic signed [WIDTH-1:0] b,
                                                    input logic subtract);
    return subtract ? (WIDTH+1)'(a) - (WIDTH+1)'(b) : (WIDTH+1)'(a) + (WIDTH+1)'(b);
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic signed [WIDTH-1:0] late_re, late_im;

    assign lower_word[l]       = {lower_re[l], lower_im[l]};
    assign {late_re, late_im}  = late_word[l];

    // commutate
    logic signed [WIDTH-1:0] cross_re, cross_im, second_re, second_im;
    logic signed [WIDTH-1:0] first_re, first_im;

    always_comb begin
      cross_re  = second_half ? late_re  : upper_re[l];
      cross_im  = second_half ? late_im  : upper_im[l];
      second_re = second_half ? upper_re[l] : late_re;
      second_im = second_half ? upper_im[l] : late_im;
    end

    assign cross_word[l]        = {cross_re, cross_im};
    assign {first_re, first_im} = first_word[l];

    logic signed [WIDTH-1:0] cross_part_re, cross_part_im;

    assign cross_part_re = rotate ? second_im : second_re;
    assign cross_part_im = rotate ? second_re : second_im;

    always_ff @(posedge clk) begin
      sum_re[l]  <= add_sub(first_re, cross_part_re, negate_re);
      diff_re[l] <= add_sub(first_re, cross_part_re, !negate_re);
      sum_im[l]  <= add_sub(first_im, cross_part_im, negate_im);
      diff_im[l] <= add_sub(first_im, cross_part_im, !negate_im);
    end
  end

endmodule
