// FFT multiplier by the 16-point kernel constants
module fft_k16_multiplier
  import station_coeffs_pkg::*;
#(
  parameter int WIDTH     = 16,
  parameter int OUT_WIDTH = 17,
  parameter int SHIFT     = 14,
  parameter bit INVERSE   = 1'b0,
  parameter bit EVEN      = 1'b0,
  localparam int OW       = WIDTH + 15
) (
  input  logic                    clk,
  input  logic [3:0]              index,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int N = WIDTH;

  // K16[q] = K16[q mod 4] (-j)^(q div 4) and K16[3] = -j conj(K16[1]) hold
  // exactly, so only 2^14, 15137, 6270 and 11585 are built here.
  if (K16_RE[0] != 16384 || K16_IM[0] != 0 || K16_RE[1] != 15137 || K16_IM[1] != -6270 ||
      K16_RE[2] != 11585 || K16_IM[2] != -11585 || K16_RE[3] != 6270 || K16_IM[3] != -15137)
  begin : constant_check
    $error("K16 in the coefficient package differs from the shift-add terms");
  end

  // Carry the rounding half LSB inside the products where it is free. The
  // 15137 products take it as bit 3 of 16 x, which is always zero, and the
  // other constants take it in the empty operand of the final adder, so no
  // rounding incrementer is built.
  localparam bit FOLD = !EVEN && SHIFT >= 11 && SHIFT <= 14;
  localparam logic [OW-1:0] HALF = FOLD ? OW'(1) << (SHIFT - 1) : '0;
  localparam logic [N+3:0] HALF15 = FOLD ? (N+4)'(1) << (SHIFT - 11) : '0;

  logic [3:0] conjugated;
  logic [1:0] base;
  logic [1:0] turns;

  assign conjugated = INVERSE ? 4'(5'd16 - {1'b0, index}) : index;
  // Only even indices reach an EVEN multiplier, so its 15137 and 6270
  // products are never built.
  assign base       = EVEN ? {conjugated[1], 1'b0} : conjugated[1:0];
  assign turns      = conjugated[3:2] + 2'(base == 2'd3);

  // Rotate by a power of -j. An EVEN multiplier only swaps the parts here
  // and leaves the signs of the turn to its output rounding, because it has
  // no adder of its own. Form x + y and y - x for K16[2].
  logic signed [N-1:0] x1, y1;
  logic signed [N:0]   s1, d1;
  logic [1:0]          base1, turns1;

  logic signed [N-1:0] part_x, part_y;
  logic                negate_x, negate_y;

  assign part_x   = turns[0] ? in_im : in_re;
  assign part_y   = turns[0] ? in_re : in_im;
  assign negate_x = !EVEN && turns[1];
  assign negate_y = !EVEN && (turns[1] ^ turns[0]);

  always_ff @(posedge clk) begin
    x1 <= (part_x ^ {N{negate_x}}) + N'(negate_x);
    y1 <= (part_y ^ {N{negate_y}}) + N'(negate_y);
    s1 <= (N+1)'(in_re) + (N+1)'(in_im);
    d1 <= (N+1)'(in_im) - (N+1)'(in_re);
    base1  <= base;
    turns1 <= turns;
  end

  // Form the small multiples with two-operand adders only, so that no
  // multi-operand adder is built in LUTs.
  logic signed [N+3:0] x15, y15;
  logic signed [N+2:0] s3, d3;

  assign x15 = (((N+4)'(x1) <<< 4) | HALF15) - (N+4)'(x1);
  assign y15 = (((N+4)'(y1) <<< 4) | HALF15) - (N+4)'(y1);
  assign s3  = ((N+3)'(s1) <<< 1) + (N+3)'(s1);
  assign d3  = ((N+3)'(d1) <<< 1) + (N+3)'(d1);

  logic signed [N+5:0] x59, y59, x33, y33, x63, y63;
  logic signed [N+1:0] x3, y3;
  logic signed [N+6:0] s45, d45;
  logic signed [N+7:0] s65, d65;
  logic signed [N-1:0] x2, y2;
  logic [1:0]          base2, turns2;

  always_ff @(posedge clk) begin
    x59 <= ((N+6)'(x15) <<< 2) - (N+6)'(x1);
    y59 <= ((N+6)'(y15) <<< 2) - (N+6)'(y1);
    x33 <= ((N+6)'(x1) <<< 5) + (N+6)'(x1);
    y33 <= ((N+6)'(y1) <<< 5) + (N+6)'(y1);
    x63 <= ((N+6)'(x1) <<< 6) - (N+6)'(x1);
    y63 <= ((N+6)'(y1) <<< 6) - (N+6)'(y1);
    x3  <= ((N+2)'(x1) <<< 1) + (N+2)'(x1);
    y3  <= ((N+2)'(y1) <<< 1) + (N+2)'(y1);
    s45 <= ((N+7)'(s3) <<< 4) - (N+7)'(s3);
    d45 <= ((N+7)'(d3) <<< 4) - (N+7)'(d3);
    s65 <= ((N+8)'(s1) <<< 6) + (N+8)'(s1);
    d65 <= ((N+8)'(d1) <<< 6) + (N+8)'(d1);
    x2  <= x1;
    y2  <= y1;
    base2  <= base1;
    turns2 <= turns1;
  end

  // Complete 15137 = 59 * 2^8 + 33, 6270 = 2 (3 * 2^10 + 63) and
  // 11585 = 45 * 2^8 + 65, adding only the bits above each shift.
  logic signed [N+5:0] x59_upper, y59_upper;
  logic signed [N+1:0] x3_upper, y3_upper;
  logic signed [N+6:0] s45_upper, d45_upper;

  assign x59_upper = x59 + (N+6)'(x33 >>> 8);
  assign y59_upper = y59 + (N+6)'(y33 >>> 8);
  assign x3_upper  = x3 + (N+2)'(x63 >>> 10);
  assign y3_upper  = y3 + (N+2)'(y63 >>> 10);
  assign s45_upper = s45 + (N+7)'(s65 >>> 8);
  assign d45_upper = d45 + (N+7)'(d65 >>> 8);

  logic signed [OW-1:0] x15137, y15137, x6270, y6270, s11585, d11585;

  assign x15137 = OW'($signed({x59_upper, x33[7:0]}));
  assign y15137 = OW'($signed({y59_upper, y33[7:0]}));
  assign x6270  = OW'($signed({x3_upper, x63[9:0], 1'b0}));
  assign y6270  = OW'($signed({y3_upper, y63[9:0], 1'b0}));
  assign s11585 = OW'($signed({s45_upper, s65[7:0]}));
  assign d11585 = OW'($signed({d45_upper, d65[7:0]}));

  // Combine for the selected constant. K16[2] takes x + y and y - x from
  // before the rotation, so the rotation becomes a swap and a sign here.
  logic signed [OW-1:0] first_re, first_im, second_re, second_im;
  logic                 subtract_re, subtract_im, negate_re, negate_im;

  always_comb begin
    case (base2)
      2'd0: begin
        first_re  = OW'(x2) <<< 14;  second_re = HALF;
        first_im  = OW'(y2) <<< 14;  second_im = HALF;
        subtract_re = 1'b0;
        subtract_im = 1'b0;
        negate_re   = EVEN && turns2[1];
        negate_im   = EVEN && (turns2[1] ^ turns2[0]);
      end
      2'd2: begin
        first_re  = HALF;  second_re = turns2[0] ? d11585 : s11585;
        first_im  = HALF;  second_im = turns2[0] ? s11585 : d11585;
        subtract_re = !EVEN && turns2[1];
        subtract_im = !EVEN && (turns2[1] ^ turns2[0]);
        negate_re   = EVEN && turns2[1];
        negate_im   = EVEN && (turns2[1] ^ turns2[0]);
      end
      default: begin
        first_re  = x15137;  second_re = y6270;
        first_im  = y15137;  second_im = x6270;
        subtract_re = base2[1];
        subtract_im = !base2[1];
        negate_re   = 1'b0;
        negate_im   = 1'b0;
      end
    endcase
  end

  // An EVEN multiplier never adds two products, so it only selects one.
  logic signed [OW-1:0] exact_re, exact_im;

  if (EVEN) begin : select_only
    assign exact_re = base2[1] ? second_re : first_re;
    assign exact_im = base2[1] ? second_im : first_im;
  end else begin : add
    assign exact_re = first_re + (second_re ^ {OW{subtract_re}}) + OW'(subtract_re);
    assign exact_im = first_im + (second_im ^ {OW{subtract_im}}) + OW'(subtract_im);
  end

  // Round v or -v by SHIFT bits. rnd(v) is (v >>> SHIFT) plus bit
  // SHIFT - 1, and rnd(-v) is ~(v >>> SHIFT) plus one unless bit
  // SHIFT - 1 is set and a lower bit is set too.
  function automatic logic signed [OUT_WIDTH-1:0] round(input logic signed [OW-1:0] value,
                                                        input logic negate);
    logic signed [OUT_WIDTH-1:0] kept;
    logic                        carry;
    if (FOLD) return OUT_WIDTH'(value >>> SHIFT);
    kept  = OUT_WIDTH'(value >>> SHIFT) ^ {OUT_WIDTH{negate}};
    carry = negate ? !value[SHIFT-1] || value[SHIFT-2:0] == '0 : value[SHIFT-1];
    return kept + OUT_WIDTH'(carry);
  endfunction

  always_ff @(posedge clk) begin
    out_re <= round(exact_re, negate_re);
    out_im <= round(exact_im, negate_im);
  end

endmodule
