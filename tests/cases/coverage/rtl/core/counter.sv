// Wrapping counter

module counter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  output logic [WIDTH-1:0] count,
  output logic             wrap
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      wrap  <= 1'b0;
    end else if (enable) begin
      count <= count + 1'b1;
      wrap  <= &count;
    end else begin
      wrap <= 1'b0;
    end
  end

endmodule
