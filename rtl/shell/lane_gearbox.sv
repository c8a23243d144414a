// Gearbox from 4-bit lane words to 6-bit pairs
module lane_gearbox #(
  parameter int LINES = 18
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LINES-1:0][3:0] word,
  input  logic                  slip,
  output logic                  pair_valid,
  output logic [LINES-1:0][5:0] pair
);

  // History holds the last four words, the oldest bit at index 0.
  logic [LINES-1:0][15:0] history;
  logic [2:0]             remain;
  logic [3:0]             avail;
  logic                   take;
  logic [1:0]             select;

  // count the bits not yet consumed, dropping one on a slip
  always_comb avail = 4'(remain) + 4'd4 - 4'(slip);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      remain <= '0;
      take   <= 1'b0;
      select <= '0;
    end else begin
      take   <= avail >= 4'd6;
      select <= 2'(avail - 4'd6);
      remain <= avail >= 4'd6 ? 3'(avail - 4'd6) : 3'(avail);
    end

  always_ff @(posedge clk)
    for (int i = 0; i < LINES; i++)
      history[i] <= {word[i], history[i][15:4]};

  // pick six bits one cycle later, when the history has moved down by four
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pair_valid <= 1'b0;
    else        pair_valid <= take;

  // shift by two, then by one, so seven 2:1 muxes are shared by the six bits of a line
  logic [LINES-1:0][6:0] coarse;

  always_comb
    for (int i = 0; i < LINES; i++)
      coarse[i] = select[1] ? history[i][3 +: 7] : history[i][5 +: 7];

  always_ff @(posedge clk)
    for (int i = 0; i < LINES; i++)
      pair[i] <= select[0] ? coarse[i][0 +: 6] : coarse[i][1 +: 6];

endmodule
