// Ratio times median
module rfi_ratio_product (
  input  logic        clk,
  input  logic [7:0]  ratio,
  input  logic [23:0] median,
  output logic [31:0] product
);

  // The upper 18 median bits go through one multiplier and the lower six
  // through shift-add terms, because the median is wider than a multiplier port.
  logic [25:0] upper, upper_q;
  logic [9:0]  pair [3];
  logic [13:0] lower;

  // multiply the upper bits, add lower terms in pairs
  always_ff @(posedge clk) begin
    upper <= ratio * median[23:6];
    for (int i = 0; i < 3; i++)
      pair[i] <= (median[2*i]   ? {2'b00, ratio}       : 10'd0)
               + (median[2*i+1] ? {1'b0, ratio, 1'b0}  : 10'd0);
  end

  // sum the lower terms
  always_ff @(posedge clk) begin
    upper_q <= upper;
    lower   <= {4'd0, pair[0]} + {2'd0, pair[1], 2'd0} + {pair[2], 4'd0};
  end

  // combine
  always_ff @(posedge clk)
    product <= {upper_q, 6'd0} + {18'd0, lower};

endmodule
