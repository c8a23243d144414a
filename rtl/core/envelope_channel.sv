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

  // Share digits between pairs before the tree. Pair 1 has twice the tap of
  // pair 2 here, pair 3 has about four times the tap of pair 5, and pairs 0
  // and 2, pairs 4 and 6, and the inner and middle sources have common
  // digits, so five extra sources replace eleven terms:
  //   twin   = 2 d1 + d2
  //   inner  = d4 + d6
  //   middle = 4 d3 + d5
  //   outer  = d0 + twin
  //   lower  = middle + inner
  // The coefficient left on each pair is its tap less what the shared sources
  // carry, so the sum is exact for any set of taps.
  localparam int TWIN    = PAIRS;
  localparam int INNER   = PAIRS + 1;
  localparam int MIDDLE  = PAIRS + 2;
  localparam int OUTER   = PAIRS + 3;
  localparam int LOWER   = PAIRS + 4;
  localparam int SOURCES = PAIRS + 5;

  // digits that two constants have in common
  function automatic int common_digits(input int first, input int second);
    int common;
    common = 0;
    for (int k = 0; k < PLANES; k++)
      if (csd_digit(first, k) != 0 && csd_digit(first, k) == csd_digit(second, k))
        common += csd_digit(first, k) << k;
    return common;
  endfunction

  function automatic int coefficient(input int index);
    int inner_part;
    int middle_part;
    inner_part  = common_digits(int'(HILBERT_TAPS[4]), int'(HILBERT_TAPS[6]));
    middle_part = int'(HILBERT_TAPS[3]) / 4;
    case (index)
      0:       return int'(HILBERT_TAPS[0]) - common_digits(int'(HILBERT_TAPS[0]), int'(HILBERT_TAPS[2]));
      1:       return int'(HILBERT_TAPS[1]) - 2 * int'(HILBERT_TAPS[2]);
      2:       return 0;
      3:       return int'(HILBERT_TAPS[3]) - 4 * middle_part;
      4:       return int'(HILBERT_TAPS[4]) - common_digits(int'(HILBERT_TAPS[4]), int'(HILBERT_TAPS[6]));
      5:       return int'(HILBERT_TAPS[5]) - middle_part;
      6:       return int'(HILBERT_TAPS[6]) - common_digits(int'(HILBERT_TAPS[4]), int'(HILBERT_TAPS[6]));
      TWIN:    return int'(HILBERT_TAPS[2]) - common_digits(int'(HILBERT_TAPS[0]), int'(HILBERT_TAPS[2]));
      INNER:   return inner_part - common_digits(middle_part, inner_part);
      MIDDLE:  return middle_part - common_digits(middle_part, inner_part);
      LOWER:   return common_digits(middle_part, inner_part);
      OUTER:   return common_digits(int'(HILBERT_TAPS[0]), int'(HILBERT_TAPS[2]));
      default: return int'(HILBERT_TAPS[index]);
    endcase
  endfunction

  // largest magnitude of a source
  function automatic longint source_bound(input int index);
    longint unit;
    unit = longint'(2**SAMPLE_W - 1);
    case (index)
      TWIN:    return 3 * unit;
      INNER:   return 2 * unit;
      MIDDLE:  return 5 * unit;
      LOWER:   return 7 * unit;
      OUTER:   return 4 * unit;
      default: return unit;
    endcase
  endfunction

  // Expand every coefficient once, because the elaborator limits the steps
  // of constant evaluation. Each digit takes two bits, nonzero and negative.
  localparam int DIGIT_BITS = 2 * SOURCES * PLANES;

  function automatic logic [DIGIT_BITS-1:0] digit_table();
    logic [DIGIT_BITS-1:0] digits;
    int                    digit;
    digits = '0;
    for (int index = 0; index < SOURCES; index++)
      for (int k = 0; k < PLANES; k++) begin
        digit = csd_digit(coefficient(index), k);
        digits[2 * (index * PLANES + k)]     = digit != 0;
        digits[2 * (index * PLANES + k) + 1] = digit < 0;
      end
    return digits;
  endfunction

  localparam logic [DIGIT_BITS-1:0] DIGITS = digit_table();

  function automatic bit has_digit(input int index, input int k);
    return DIGITS[2 * (index * PLANES + k)];
  endfunction

  // list the shift-add terms, ordered by digit position
  function automatic int term_count();
    int count;
    count = 0;
    for (int k = 0; k < PLANES; k++)
      for (int index = 0; index < SOURCES; index++)
        if (has_digit(index, k)) count++;
    return count;
  endfunction

  // field 0 source, 1 digit position, 2 negative
  function automatic int term_field(input int term, input int field);
    int count;
    count = 0;
    for (int k = 0; k < PLANES; k++)
      for (int index = 0; index < SOURCES; index++)
        if (has_digit(index, k)) begin
          if (count == term)
            return field == 0 ? index : field == 1 ? k : int'(DIGITS[2 * (index * PLANES + k) + 1]);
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
      bound += source_bound(term_field(t, 0)) << (term_field(t, 1) - term_field(first, 1));
    return bound;
  endfunction

  // sum of the tap magnitudes
  function automatic longint tap_sum();
    longint sum;
    sum = 0;
    for (int p = 0; p < PAIRS; p++)
      sum += HILBERT_TAPS[p] < 0 ? -longint'(HILBERT_TAPS[p]) : longint'(HILBERT_TAPS[p]);
    return sum;
  endfunction

  // form the shared sources in two registered steps
  localparam int SOURCE_W = DIFF_W + 3;

  logic signed [SOURCE_W-1:0] early [OUTER];
  logic signed [SOURCE_W-1:0] source [SOURCES];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) early[p] <= SOURCE_W'(diff[p]);
    early[TWIN]   <= (SOURCE_W'(diff[1]) <<< 1) + SOURCE_W'(diff[2]);
    early[INNER]  <= SOURCE_W'(diff[4]) + SOURCE_W'(diff[6]);
    early[MIDDLE] <= (SOURCE_W'(diff[3]) <<< 2) + SOURCE_W'(diff[5]);

    for (int k = 0; k < OUTER; k++) source[k] <= early[k];
    source[OUTER] <= early[0] + early[TWIN];
    source[LOWER] <= early[MIDDLE] + early[INNER];
  end

  // Add the terms in a binary tree with a register after every level.
  // Each node keeps the digit position and sign of its first term, so no
  // adder has more than two operands and the lowest bits pass through.
  for (genvar t = 0; t < TERMS; t++) begin : leaf
    localparam int INDEX  = term_field(t, 0);
    localparam int LEAF_W = $clog2(source_bound(INDEX) + 1) + 1;
    logic signed [LEAF_W-1:0] value;
    assign value = LEAF_W'(source[INDEX]);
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
  logic signed [SAMPLE_W-1:0] centre_delay [LEVELS+3];

  always_ff @(posedge clk) begin
    if (FIRST_NEGATIVE) total <= -(SUM_W'(tree[LEVELS].node[0].value) <<< FIRST_SHIFT);
    else                total <= SUM_W'(tree[LEVELS].node[0].value) <<< FIRST_SHIFT;
    centre_delay[0] <= centre_1;
    for (int k = 1; k < LEVELS + 3; k++) centre_delay[k] <= centre_delay[k-1];
  end

  logic signed [SAMPLE_W-1:0] centre_4;
  assign centre_4 = centre_delay[LEVELS+2];

  // Round the magnitude instead of the signed sum: for a negative sum,
  // rnd(S, 12) = -floor((~S + 2048) / 4096), so inverting the bits above bit
  // 10 and adding half an LSB gives |rnd(S, 12)| without a negation. The
  // clip to 4095 then only needs bit 12, because the taps bound |rnd(S, 12)|
  // below 2^13 (checked below).
  localparam longint TAP_SUM = tap_sum();
  localparam int     MAG_W   = SAMPLE_W + 1;

  if ((longint'(2**SAMPLE_W - 1) * TAP_SUM + 2048) / 4096 >= 2**MAG_W) begin : tap_bound
    $error("envelope_channel: Hilbert taps too large for a %0d-bit magnitude", MAG_W);
  end

  logic [MAG_W:0]      folded;
  logic [MAG_W:0]      rounded_mag;
  logic [SAMPLE_W-1:0] quad_mag;
  logic [SAMPLE_W-1:0] in_phase_mag;

  assign folded      = total[MAG_W+11:11] ^ {(MAG_W+1){total[SUM_W-1]}};
  assign rounded_mag = folded + 1'b1;

  always_ff @(posedge clk) begin
    quad_mag     <= rounded_mag[MAG_W] ? {SAMPLE_W{1'b1}} : rounded_mag[SAMPLE_W:1];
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
  localparam int LATENCY = LEVELS + 8;

  logic [SIDE_W-1:0] side [LATENCY];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) side <= '{default: '0};
    else begin
      side[0] <= in_side;
      for (int k = 1; k < LATENCY; k++) side[k] <= side[k-1];
    end

  assign out_side = side[LATENCY-1];

endmodule
