// Behavioural model of ODDRX1F
module ODDRX1F (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);

  logic first, second, second_held;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  always_ff @(negedge SCLK or posedge RST)
    if (RST) second_held <= 1'b0;
    else     second_held <= second;

  assign Q = SCLK ? first : second_held;

endmodule
