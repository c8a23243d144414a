// FFT twiddle multiplier, three-multiplier form
module fft_twiddle
  import station_coeffs_pkg::*;
#(
  parameter bit LANE    = 1'b0,
  parameter bit INVERSE = 1'b0
) (
  input  logic               clk,
  input  logic [5:0]         phase,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  localparam logic [1:0] GENERAL = 2'd0;
  localparam logic [1:0] UNITY   = 2'd1;
  localparam logic [1:0] MINUS_J = 2'd2;

  // Hold c and d for every frame phase of this lane. The data arrive with
  // n2 = phase mod 8 and k1 = bitrev(phase div 8) + 8 lane. T[64] and T[96]
  // never occur, so both parts fit 17 bits.
  typedef logic [35:0] table_t [64];

  function automatic table_t build_table();
    table_t entries;
    for (int p = 0; p < 64; p++) begin
      int block, k1, q;
      logic signed [16:0] c, d;
      logic [1:0] kind;
      block = p / 8;
      k1 = ((block & 1) << 2) | (block & 2) | (block >> 2) + (LANE ? 8 : 0);
      q = (p % 8) * k1;
      c = 17'(TWIDDLE_RE[q]);
      d = INVERSE ? -17'(TWIDDLE_IM[q]) : 17'(TWIDDLE_IM[q]);
      kind = (q == 0) ? UNITY : (q == 32) ? MINUS_J : GENERAL;
      if (kind != GENERAL) begin
        c = 0;
        d = 0;
      end
      entries[p] = {kind, c, d};
    end
    return entries;
  endfunction

  localparam table_t TWIDDLES = build_table();

  // look up the twiddle and form the operand sums
  logic signed [16:0] c0, d0;
  logic [1:0]         kind0;

  assign {kind0, c0, d0} = TWIDDLES[phase];

  logic signed [16:0] a1, b1, c1;
  logic signed [17:0] sum1, dmc1, cpd1;
  logic [1:0]         kind1;

  always_ff @(posedge clk) begin
    a1    <= in_re;
    b1    <= in_im;
    sum1  <= 18'(in_re) + 18'(in_im);
    c1    <= c0;
    dmc1  <= 18'(d0) - 18'(c0);
    cpd1  <= 18'(c0) + 18'(d0);
    kind1 <= kind0;
  end

  // multiply
  logic signed [33:0] k1_product, k2_product, k3_product;
  logic signed [16:0] a2, b2;
  logic [1:0]         kind2;

  always_ff @(posedge clk) begin
    k1_product <= 34'(c1) * 34'(sum1);
    k2_product <= 34'(a1) * 34'(dmc1);
    k3_product <= 34'(b1) * 34'(cpd1);
    a2    <= a1;
    b2    <= b1;
    kind2 <= kind1;
  end

  // Add the partial products modulo 2^34, which holds |Y T| < 2^33
  // exactly, and round.
  logic signed [33:0] re_sum, im_sum;

  assign re_sum = k1_product - k3_product;
  assign im_sum = k1_product + k2_product;

  // Bypass the trivial twiddles. The rounding incrementer also completes
  // the negation of the -j turn, so -v is formed as ~v plus one.
  logic signed [17:0] kept_re, kept_im;
  logic               carry_re, carry_im;

  always_comb begin
    case (kind2)
      UNITY: begin
        kept_re = 18'(a2);  carry_re = 1'b0;
        kept_im = 18'(b2);  carry_im = 1'b0;
      end
      MINUS_J: begin
        kept_re = INVERSE ? ~18'(b2) : 18'(b2);  carry_re = INVERSE;
        kept_im = INVERSE ? 18'(a2) : ~18'(a2);  carry_im = !INVERSE;
      end
      default: begin
        kept_re = 18'(re_sum >>> 16);  carry_re = re_sum[15];
        kept_im = 18'(im_sum >>> 16);  carry_im = im_sum[15];
      end
    endcase
  end

  logic signed [17:0] rounded_re, rounded_im;

  assign rounded_re = kept_re + 18'(carry_re);
  assign rounded_im = kept_im + 18'(carry_im);

  // test the bits above the limit
  function automatic logic signed [16:0] clip_twiddle(input logic signed [17:0] value);
    logic over, under;
    over  = !value[17] && value[16];
    under = value[17] && (!value[16] || value[15:0] == '0);
    if (INVERSE && over)       return 17'sd65535;
    else if (INVERSE && under) return -17'sd65535;
    else                       return 17'(value);
  endfunction

  always_ff @(posedge clk) begin
    out_re <= clip_twiddle(rounded_re);
    out_im <= clip_twiddle(rounded_im);
  end

endmodule
