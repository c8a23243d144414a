// FFT delay-commutator butterfly
module fft_butterfly #(
  parameter int WIDTH   = 16,
  parameter int DEPTH   = 1,
  parameter bit ROTATE  = 1'b0,
  parameter bit INVERSE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    second_half,
  input  logic signed [WIDTH-1:0] upper_re,
  input  logic signed [WIDTH-1:0] upper_im,
  input  logic signed [WIDTH-1:0] lower_re,
  input  logic signed [WIDTH-1:0] lower_im,
  output logic signed [WIDTH:0]   sum_re,
  output logic signed [WIDTH:0]   sum_im,
  output logic signed [WIDTH:0]   diff_re,
  output logic signed [WIDTH:0]   diff_im
);

  // delay the lower lane
  logic signed [WIDTH-1:0] late_re, late_im;

  fft_delay #(.WIDTH(2 * WIDTH), .DEPTH(DEPTH)) lower_line (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({lower_re, lower_im}),
    .out_data ({late_re, late_im})
  );

  // commutate, then delay the first operand of each pair
  logic signed [WIDTH-1:0] cross_re, cross_im, second_re, second_im;
  logic signed [WIDTH-1:0] first_re, first_im;

  always_comb begin
    cross_re  = second_half ? late_re  : upper_re;
    cross_im  = second_half ? late_im  : upper_im;
    second_re = second_half ? upper_re : late_re;
    second_im = second_half ? upper_im : late_im;
  end

  fft_delay #(.WIDTH(2 * WIDTH), .DEPTH(DEPTH)) cross_line (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({cross_re, cross_im}),
    .out_data ({first_re, first_im})
  );

  // Rotate the second operand of lower-lane pairs by -j (+j inverse) by
  // swapping its parts and the add and subtract, so no negation is built.
  logic                    rotate;
  logic signed [WIDTH-1:0] cross_part_re, cross_part_im;
  logic                    negate_re, negate_im;

  assign rotate        = ROTATE && !second_half;
  assign cross_part_re = rotate ? second_im : second_re;
  assign cross_part_im = rotate ? second_re : second_im;
  assign negate_re     = rotate && INVERSE;
  assign negate_im     = rotate && !INVERSE;

  // add or subtract
  function automatic logic signed [WIDTH:0] add_sub(input logic signed [WIDTH-1:0] a,
                                                    input logic signed [WIDTH-1:0] b,
                                                    input logic subtract);
    return subtract ? (WIDTH+1)'(a) - (WIDTH+1)'(b) : (WIDTH+1)'(a) + (WIDTH+1)'(b);
  endfunction

  always_ff @(posedge clk) begin
    sum_re  <= add_sub(first_re, cross_part_re, negate_re);
    diff_re <= add_sub(first_re, cross_part_re, !negate_re);
    sum_im  <= add_sub(first_im, cross_part_im, negate_im);
    diff_im <= add_sub(first_im, cross_part_im, !negate_im);
  end

endmodule
