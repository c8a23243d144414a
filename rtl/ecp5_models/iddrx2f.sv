// IDDRX2F 4:1 input gearing model
`timescale 1ps/1fs
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);

  logic [3:0] shift = '0;

  // capture on both edge-clock edges, newest bit at the top
  always @(posedge ECLK or negedge ECLK)
    shift <= {D, shift[3:1]};

  // present the last four bits, oldest in Q0
  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= '0;
    else     {Q3, Q2, Q1, Q0} <= shift;

  // ALIGNWD is not modelled because the fabric gearbox does the bit slip
  logic unused;
  assign unused = ALIGNWD;

endmodule
