// Small design for the ABC abort check of the synthesis flow
module station_top (
  input  logic       clk,
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] y
);

  always_ff @(posedge clk)
    y <= a * b + (a ^ b);

endmodule
