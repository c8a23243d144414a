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

  // Hold c, d - c and c + d for every frame phase of this lane. The data
  // arrive with n2 = phase mod 8 and k1 = bitrev(phase div 8) + 8 lane.
  typedef logic [54:0] table_t [64];

  function automatic table_t build_table();
    table_t entries;
    for (int p = 0; p < 64; p++) begin
      int block, k1, q, c, d;
      logic [1:0] kind;
      block = p / 8;
      k1 = ((block & 1) << 2) | (block & 2) | (block >> 2) + (LANE ? 8 : 0);
      q = (p % 8) * k1;
      c = int'(TWIDDLE_RE[q]);
      d = INVERSE ? -int'(TWIDDLE_IM[q]) : int'(TWIDDLE_IM[q]);
      kind = (q == 0) ? UNITY : (q == 32) ? MINUS_J : GENERAL;
      if (kind != GENERAL) begin
        c = 0;
        d = 0;
      end
      entries[p] = {kind, 17'(c), 18'(d - c), 18'(c + d)};
    end
    return entries;
  endfunction

  localparam table_t TWIDDLES = build_table();

  // look up the twiddle and form the data sum
  logic signed [16:0] a1, b1, c1;
  logic signed [17:0] sum1, dmc1, cpd1;
  logic [1:0]         kind1;

  always_ff @(posedge clk) begin
    a1   <= in_re;
    b1   <= in_im;
    sum1 <= 18'(in_re) + 18'(in_im);
    {kind1, c1, dmc1, cpd1} <= TWIDDLES[phase];
  end

  // multiply
  logic signed [35:0] k1_product, k2_product, k3_product;
  logic signed [16:0] a2, b2;
  logic [1:0]         kind2;

  always_ff @(posedge clk) begin
    k1_product <= 36'(c1) * 36'(sum1);
    k2_product <= 36'(a1) * 36'(dmc1);
    k3_product <= 36'(b1) * 36'(cpd1);
    a2    <= a1;
    b2    <= b1;
    kind2 <= kind1;
  end

  // add with the rounding half
  localparam logic signed [36:0] HALF = 37'sd1 <<< 15;
  logic signed [36:0] re3, im3;
  logic signed [16:0] a3, b3;
  logic [1:0]         kind3;

  always_ff @(posedge clk) begin
    re3   <= 37'(k1_product) - 37'(k3_product) + HALF;
    im3   <= 37'(k1_product) + 37'(k2_product) + HALF;
    a3    <= a2;
    b3    <= b2;
    kind3 <= kind2;
  end

  // shift, saturate and bypass the trivial twiddles
  logic signed [20:0] re_shifted, im_shifted;
  assign re_shifted = 21'(re3 >>> 16);
  assign im_shifted = 21'(im3 >>> 16);

  function automatic logic signed [16:0] clip(input logic signed [20:0] value);
    if (INVERSE && value > 21'sd65535)       return 17'sd65535;
    else if (INVERSE && value < -21'sd65535) return -17'sd65535;
    else                                     return 17'(value);
  endfunction

  always_ff @(posedge clk)
    case (kind3)
      UNITY:   begin out_re <= a3; out_im <= b3; end
      MINUS_J: begin
        out_re <= INVERSE ? -b3 : b3;
        out_im <= INVERSE ? a3 : -a3;
      end
      default: begin out_re <= clip(re_shifted); out_im <= clip(im_shifted); end
    endcase

endmodule
