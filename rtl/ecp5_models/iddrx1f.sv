// Behavioural model of IDDRX1F
module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise, fall;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) rise <= 1'b0;
    else     rise <= D;

  always_ff @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else     fall <= D;

  // present the rising-edge bit and the falling-edge bit that followed it
  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end

endmodule
