// Flip-flop as a wire, for a pipeline of equal depth on every path
(* techmap_celltype = "$dff" *)
module dff_wire (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  assign Q = D;
endmodule
