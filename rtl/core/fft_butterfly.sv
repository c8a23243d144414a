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

  // rotate the second operand of lower-lane pairs by -j (+j inverse)
  logic signed [WIDTH-1:0] a_re, a_im;
  logic signed [WIDTH:0]   b_re, b_im;

  always_ff @(posedge clk) begin
    a_re <= first_re;
    a_im <= first_im;
    if (ROTATE && !second_half) begin
      b_re <= INVERSE ? -(WIDTH+1)'(second_im) :  (WIDTH+1)'(second_im);
      b_im <= INVERSE ?  (WIDTH+1)'(second_re) : -(WIDTH+1)'(second_re);
    end else begin
      b_re <= (WIDTH+1)'(second_re);
      b_im <= (WIDTH+1)'(second_im);
    end
  end

  // add and subtract
  always_ff @(posedge clk) begin
    sum_re  <= (WIDTH+1)'(a_re) + b_re;
    sum_im  <= (WIDTH+1)'(a_im) + b_im;
    diff_re <= (WIDTH+1)'(a_re) - b_re;
    diff_im <= (WIDTH+1)'(a_im) - b_im;
  end

endmodule
