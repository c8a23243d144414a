// FFT twiddle multiplier, three-multiplier form
module fft_twiddle
  import station_coeffs_pkg::*;
#(
  parameter bit LANE    = 1'b0,
  parameter bit INVERSE = 1'b0
) (
  input  logic               clk,
  input  logic [5:0]         next_phase,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  // Split q = 32 m + r, so T[q] = (-j)^m T[r] and the turn by (-j)^m is
  // applied after the multipliers as a swap and a negation. The data arrive
  // one cycle after their phase p, with n2 = p mod 8 and
  // k1 = bitrev(p div 8) + 8 lane. The inverse uses T*, which turns by j^m.
  typedef logic [6:0] index_t [64];

  function automatic index_t build_index();
    index_t entries;
    for (int p = 0; p < 64; p++) begin
      int block, k1, q;
      logic [1:0] turn;
      block = p / 8;
      k1 = ((block & 1) << 2) | (block & 2) | (block >> 2) + (LANE ? 8 : 0);
      q = (p % 8) * k1;
      turn = INVERSE ? 2'(4 - q / 32) : 2'(q / 32);
      entries[p] = {turn, 5'(q % 32)};
    end
    return entries;
  endfunction

  // Hold c and d of the first quarter. T[0] = 2^16 goes through the
  // multipliers like the others, because c has 18 bits and the product
  // keeps the data exact, so no bypass is built.
  typedef logic [35:0] quarter_t [32];

  function automatic quarter_t build_quarter();
    quarter_t entries;
    for (int r = 0; r < 32; r++) begin
      logic signed [17:0] c, d;
      c = TWIDDLE_RE[r];
      d = INVERSE ? -TWIDDLE_IM[r] : TWIDDLE_IM[r];
      entries[r] = {c, d};
    end
    return entries;
  endfunction

  localparam index_t   INDEX   = build_index();
  localparam quarter_t QUARTER = build_quarter();

  // look up the turn, then the operands
  logic [1:0]         turn0;
  logic [4:0]         rest0;
  logic signed [17:0] c0, d0;

  always_ff @(posedge clk) {turn0, rest0} <= INDEX[next_phase];

  assign {c0, d0} = QUARTER[rest0];

  logic signed [16:0] a1, b1;
  logic signed [17:0] c1, sum1, dmc1, cpd1;
  logic [1:0]         turn1;

  always_ff @(posedge clk) begin
    a1      <= in_re;
    b1      <= in_im;
    sum1    <= 18'(in_re) + 18'(in_im);
    c1      <= c0;
    dmc1    <= 18'(d0) - 18'(c0);
    cpd1    <= 18'(c0) + 18'(d0);
    turn1   <= turn0;
  end

  // multiply
  logic signed [33:0] k1_product, k2_product, k3_product;
  logic [1:0]         turn2;

  always_ff @(posedge clk) begin
    k1_product <= 34'(c1) * 34'(sum1);
    k2_product <= 34'(a1) * 34'(dmc1);
    k3_product <= 34'(b1) * 34'(cpd1);
    turn2   <= turn1;
  end

  // Add the partial products modulo 2^34, which holds |Y T| < 2^33
  // exactly.
  logic signed [33:0] re_sum, im_sum;

  assign re_sum = k1_product - k3_product;
  assign im_sum = k1_product + k2_product;

  // split off the rounding bits
  logic signed [17:0] high_re, high_im;
  logic               half_re, half_im, exact_re, exact_im;

  assign high_re  = 18'(re_sum >>> 16);
  assign high_im  = 18'(im_sum >>> 16);
  assign half_re  = re_sum[15];
  assign half_im  = im_sum[15];
  assign exact_re = re_sum[14:0] == '0;
  assign exact_im = im_sum[14:0] == '0;

  // Turn and round. rnd(-v) is ~(v >>> 16) plus one when the 16 dropped
  // bits are at most one half, so the negation shares the rounding
  // incrementer and ties still round up.
  logic               swap, negate_re, negate_im;
  logic signed [17:0] kept_re, kept_im;
  logic               carry_re, carry_im;

  assign swap      = turn2[0];
  assign negate_re = turn2[1];
  assign negate_im = turn2 == 2'd1 || turn2 == 2'd2;

  always_comb begin
    logic signed [17:0] high_x, high_y;
    logic               half_x, half_y, exact_x, exact_y;
    high_x = swap ? high_im : high_re;
    half_x = swap ? half_im : half_re;
    exact_x = swap ? exact_im : exact_re;
    high_y = swap ? high_re : high_im;
    half_y = swap ? half_re : half_im;
    exact_y = swap ? exact_re : exact_im;
    kept_re  = negate_re ? ~high_x : high_x;
    carry_re = negate_re ? !half_x || exact_x : half_x;
    kept_im  = negate_im ? ~high_y : high_y;
    carry_im = negate_im ? !half_y || exact_y : half_y;
  end

  logic signed [17:0] rounded_re, rounded_im;

  assign rounded_re = kept_re + 18'(carry_re);
  assign rounded_im = kept_im + 18'(carry_im);

  // Take the zero test of the low 16 bits from the incrementer input, so it
  // runs beside the carry chain instead of after it.
  logic low_zero_re, low_zero_im;

  assign low_zero_re = carry_re ? kept_re[15:0] == '1 : kept_re[15:0] == '0;
  assign low_zero_im = carry_im ? kept_im[15:0] == '1 : kept_im[15:0] == '0;

  // test the bits above the limit
  function automatic logic signed [16:0] clip_twiddle(input logic signed [17:0] value,
                                                      input logic low_zero);
    logic over, under;
    over  = !value[17] && value[16];
    under = value[17] && (!value[16] || low_zero);
    if (INVERSE && over)       return 17'sd65535;
    else if (INVERSE && under) return -17'sd65535;
    else                       return 17'(value);
  endfunction

  always_ff @(posedge clk) begin
    out_re <= clip_twiddle(rounded_re, low_zero_re);
    out_im <= clip_twiddle(rounded_im, low_zero_im);
  end

endmodule
