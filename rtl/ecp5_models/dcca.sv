// DCCA global clock buffer model
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enable = 1'b1;

  // take the enable only while the clock is low so the output never glitches
  always @(negedge CLKI) enable <= CE;

  assign CLKO = CLKI & enable;

endmodule
