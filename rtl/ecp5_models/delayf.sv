// DELAYF input delay model
`timescale 1ps/1fs
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  // nominal tap of the fine delay
  localparam int STEP_PS = 25;

  int taps = DEL_VALUE;

  // step on the rising edge of MOVE, DIRECTION 0 adds delay
  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN)
      taps = DEL_VALUE;
    else if (!DIRECTION && taps < 127)
      taps = taps + 1;
    else if (DIRECTION && taps > 0)
      taps = taps - 1;
  end

  assign CFLAG = (!DIRECTION && taps == 127) || (DIRECTION && taps == 0);

  // transport delay
  always @(A) Z <= #(taps * STEP_PS) A;

endmodule
