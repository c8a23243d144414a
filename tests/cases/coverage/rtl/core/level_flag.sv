// Sticky level flag

module level_flag (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] level,
  input  logic       clear,
  output logic       high
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high <= 1'b0;
    end else if (clear) begin
      high <= 1'b0;
    end else if (level > 4'd12) begin
      high <= 1'b1;
    end
  end

endmodule
