// Tristate buffer cell left in the netlist
module \$_TBUF_ (
  input  wire A,
  input  wire E,
  output wire Y
);

  assign Y = E ? A : 1'bz;

endmodule
