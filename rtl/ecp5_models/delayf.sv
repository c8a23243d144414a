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

  // Spawn one process per edge for a transport delay, because a simulator may hold an
  // intra-assignment delay in the always block and miss an edge that comes within the delay.
  initial Z = 1'b0;

  always @(A)
    fork
      automatic logic value = A;
      automatic int   delay = taps * STEP_PS;
      begin
        #(delay);
        Z = value;
      end
    join_none

endmodule
