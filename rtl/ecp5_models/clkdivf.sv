// CLKDIVF clock divider model
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  localparam int RATIO = DIV == "4.0" ? 4 : 2;

  initial
    if (DIV != "2.0" && DIV != "4.0") $fatal(1, "CLKDIVF model supports DIV 2.0 and 4.0 only");

  logic [1:0] phase = '0;

  // divide on rising input edges
  always @(posedge CLKI or posedge RST)
    if (RST) phase <= '0;
    else     phase <= phase + 2'd1 & 2'(RATIO - 1);

  assign CDIVX = RATIO == 4 ? phase[1] : phase[0];

  logic unused;
  assign unused = ALIGNWD;

endmodule
