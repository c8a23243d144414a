// Two clocks from two pins and one crossing, for the place-and-route summary check
module crossing (
  input  logic clk_a,
  input  logic clk_b,
  input  logic d,
  output logic q
);

  logic [1:0] a_stage;
  logic [2:0] b_stage;

  always_ff @(posedge clk_a)
    a_stage <= {a_stage[0], d};

  always_ff @(posedge clk_b)
    b_stage <= {b_stage[1:0], a_stage[1]};

  assign q = b_stage[2];

endmodule
