// Hilbert envelope of one channel
module envelope_channel
  import station_pkg::*;
  import station_coeffs_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       in_valid,
  input  logic signed [SAMPLE_W-1:0] in_sample,
  input  logic [SIDE_W-1:0]          in_side,

  output logic [SAMPLE_W:0]          out_envelope,
  output logic [SIDE_W-1:0]          out_side
);

  localparam int SPAN   = 2 * HILBERT_HALF + 1;
  localparam int PAIRS  = (HILBERT_HALF + 1) / 2;
  localparam int PLANES = SAMPLE_W + 2;
  localparam int DIFF_W = SAMPLE_W + 1;
  localparam int SUM_W  = DIFF_W + SAMPLE_W + 4;

  // canonical signed digit k of a constant, -1, 0 or +1
  function automatic int csd_digit(input int value, input int k);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int bit_index = 0; bit_index <= k; bit_index++) begin
      if (rest % 2 == 0) digit = 0;
      else if (rest % 4 == 1 || rest % 4 == -3) digit = 1;
      else digit = -1;
      rest = (rest - digit) / 2;
    end
    return digit;
  endfunction

  // sample window, newest in tap 0, centre in tap HILBERT_HALF
  logic signed [SAMPLE_W-1:0] tap [SPAN];

  always_ff @(posedge clk)
    if (in_valid) begin
      tap[0] <= in_sample;
      for (int k = 1; k < SPAN; k++) tap[k] <= tap[k-1];
    end

  // form the antisymmetric differences c[s-i] - c[s+i]
  logic signed [DIFF_W-1:0]   diff [PAIRS];
  logic signed [SAMPLE_W-1:0] centre_1;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++)
      diff[p] <= DIFF_W'(tap[HILBERT_HALF + 2*p + 1]) - DIFF_W'(tap[HILBERT_HALF - 2*p - 1]);
    centre_1 <= tap[HILBERT_HALF];
  end

  // list the shift-add terms, ordered by digit position
  function automatic int term_count();
    int count;
    count = 0;
    for (int k = 0; k < PLANES; k++)
      for (int p = 0; p < PAIRS; p++)
        if (csd_digit(int'(HILBERT_TAPS[p]), k) != 0) count++;
    return count;
  endfunction

  // field 0 pair, 1 digit position, 2 negative
  function automatic int term_field(input int index, input int field);
    int count;
    count = 0;
    for (int k = 0; k < PLANES; k++)
      for (int p = 0; p < PAIRS; p++)
        if (csd_digit(int'(HILBERT_TAPS[p]), k) != 0) begin
          if (count == index)
            return field == 0 ? p : field == 1 ? k : int'(csd_digit(int'(HILBERT_TAPS[p]), k) < 0);
          count++;
        end
    return 0;
  endfunction

  localparam int TERMS  = term_count();
  localparam int LEVELS = $clog2(TERMS);

  // largest magnitude of a node covering terms first to last - 1
  function automatic longint node_bound(input int first, input int last);
    longint bound;
    bound = 0;
    for (int t = first; t < last && t < TERMS; t++)
      bound += longint'(2**SAMPLE_W - 1) << (term_field(t, 1) - term_field(first, 1));
    return bound;
  endfunction

  // Add the terms in a binary tree with a register after every level.
  // Each node keeps the digit position and sign of its first term, so no
  // adder has more than two operands and the lowest bits pass through.
  for (genvar t = 0; t < TERMS; t++) begin : leaf
    localparam int PAIR = term_field(t, 0);
    logic signed [DIFF_W-1:0] value;
    always_ff @(posedge clk) value <= diff[PAIR];
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    localparam int SPAN_TERMS = 1 << level;
    for (genvar j = 0; j < (TERMS + SPAN_TERMS - 1) / SPAN_TERMS; j++) begin : node
      localparam int LEFT  = j * SPAN_TERMS;
      localparam int RIGHT = LEFT + SPAN_TERMS / 2;
      localparam int W     = $clog2(node_bound(LEFT, LEFT + SPAN_TERMS) + 1) + 1;
      logic signed [W-1:0] value;
      logic signed [W-1:0] left_value;

      if (level == 1) begin : left_leaf
        assign left_value = W'(leaf[2*j].value);
      end else begin : left_node
        assign left_value = W'(tree[level-1].node[2*j].value);
      end

      if (RIGHT >= TERMS) begin : single
        always_ff @(posedge clk) value <= left_value;
      end else begin : sum
        localparam int OFFSET = term_field(RIGHT, 1) - term_field(LEFT, 1);
        logic signed [W-OFFSET-1:0] right_value;

        if (level == 1) begin : right_leaf
          assign right_value = (W-OFFSET)'(leaf[2*j+1].value);
        end else begin : right_node
          assign right_value = (W-OFFSET)'(tree[level-1].node[2*j+1].value);
        end

        // pass the bits below the right term straight through
        localparam bit SUBTRACT = term_field(RIGHT, 2) != term_field(LEFT, 2);
        logic signed [W-OFFSET-1:0] upper;

        if (SUBTRACT) begin : opposite
          assign upper = (W-OFFSET)'(left_value >>> OFFSET) - right_value;
        end else begin : same
          assign upper = (W-OFFSET)'(left_value >>> OFFSET) + right_value;
        end

        if (OFFSET == 0) begin : aligned
          always_ff @(posedge clk) value <= upper;
        end else begin : shifted
          always_ff @(posedge clk) value <= {upper, left_value[OFFSET-1:0]};
        end
      end
    end
  end

  // restore the sign and position of the first term
  localparam int FIRST_SHIFT    = term_field(0, 1);
  localparam bit FIRST_NEGATIVE = term_field(0, 2) != 0;

  logic signed [SUM_W-1:0]    total;
  logic signed [SAMPLE_W-1:0] centre_delay [LEVELS+2];

  always_ff @(posedge clk) begin
    if (FIRST_NEGATIVE) total <= -(SUM_W'(tree[LEVELS].node[0].value) <<< FIRST_SHIFT);
    else                total <= SUM_W'(tree[LEVELS].node[0].value) <<< FIRST_SHIFT;
    centre_delay[0] <= centre_1;
    for (int k = 1; k < LEVELS + 2; k++) centre_delay[k] <= centre_delay[k-1];
  end

  logic signed [SAMPLE_W-1:0] centre_4;
  assign centre_4 = centre_delay[LEVELS+1];

  // round by 12 bits and clip the quadrature component
  localparam int ROUND_W = SUM_W - 11;
  localparam logic signed [ROUND_W-1:0] Q_MAX = ROUND_W'(2**SAMPLE_W - 1);

  logic [SAMPLE_W-1:0] quad_mag;
  logic [SAMPLE_W-1:0] in_phase_mag;

  always_ff @(posedge clk) begin
    logic signed [ROUND_W-1:0] rounded;
    logic signed [ROUND_W-1:0] clipped;
    rounded = ROUND_W'(((total >>> 11) + SUM_W'(1)) >>> 1);
    if (rounded > Q_MAX)       clipped = Q_MAX;
    else if (rounded < -Q_MAX) clipped = -Q_MAX;
    else                       clipped = rounded;
    quad_mag     <= SAMPLE_W'(clipped < 0 ? -clipped : clipped);
    in_phase_mag <= SAMPLE_W'(centre_4 < 0 ? -(SAMPLE_W+1)'(centre_4) : (SAMPLE_W+1)'(centre_4));
  end

  // sort into larger and smaller magnitude
  logic [SAMPLE_W-1:0] larger;
  logic [SAMPLE_W-1:0] smaller;

  always_ff @(posedge clk)
    if (quad_mag > in_phase_mag) begin
      larger  <= quad_mag;
      smaller <= in_phase_mag;
    end else begin
      larger  <= in_phase_mag;
      smaller <= quad_mag;
    end

  // approximate the magnitude as A + B/4 + B/8
  logic [SAMPLE_W-1:0] larger_1;
  logic [SAMPLE_W-1:0] fraction;

  always_ff @(posedge clk) begin
    larger_1 <= larger;
    fraction <= (smaller >> 2) + (smaller >> 3);
  end

  always_ff @(posedge clk)
    out_envelope <= (SAMPLE_W+1)'(larger_1) + (SAMPLE_W+1)'(fraction);

  // carry the caller's flags beside the centre sample
  localparam int LATENCY = LEVELS + 7;

  logic [SIDE_W-1:0] side [LATENCY];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) side <= '{default: '0};
    else begin
      side[0] <= in_side;
      for (int k = 1; k < LATENCY; k++) side[k] <= side[k-1];
    end

  assign out_side = side[LATENCY-1];

endmodule
