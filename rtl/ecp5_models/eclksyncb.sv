// ECLKSYNCB edge clock gate model
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic stop_low = 1'b0;

  // change the stop state only while the clock is low
  always @(negedge ECLKI) stop_low <= STOP;

  assign ECLKO = ECLKI & ~stop_low;

endmodule
