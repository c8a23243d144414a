// Ratio times median, in two parts
module rfi_ratio_product (
  input  logic        clk,
  input  logic [7:0]  ratio,
  input  logic [23:0] median,
  output logic [25:0] upper,
  output logic [9:0]  lower
);

  // The upper 18 median bits go through one multiplier and the lower six
  // through shift-add terms, because the median is wider than a multiplier port.
  // Only (R M) >> 4 is needed, and the upper part is a multiple of 64.
  logic [9:0]  pair [3];
  logic [13:0] low_product;

  always_comb begin
    for (int i = 0; i < 3; i++)
      pair[i] = (median[2*i]   ? {2'b00, ratio}      : 10'd0)
              + (median[2*i+1] ? {1'b0, ratio, 1'b0} : 10'd0);
    low_product = {4'd0, pair[0]} + {2'd0, pair[1], 2'd0} + {pair[2], 4'd0};
  end

  always_ff @(posedge clk) begin
    upper <= ratio * median[23:6];
    lower <= low_product[13:4];
  end

endmodule
