// FFT multiplier by the 16-point kernel constants
module fft_k16_multiplier
  import station_coeffs_pkg::*;
#(
  parameter int WIDTH     = 16,
  parameter int OUT_WIDTH = 17,
  parameter int SHIFT     = 14,
  parameter bit INVERSE   = 1'b0,
  parameter bit EVEN      = 1'b0,
  parameter bit MULTIPLY  = 1'b0,
  parameter bit TRUNCATE  = 1'b0,
  parameter int LANES     = 1,
  localparam int OW       = WIDTH + 15
) (
  input  logic                        clk,
  input  logic [3:0]                  index,
  input  logic signed [WIDTH-1:0]     in_re [LANES],
  input  logic signed [WIDTH-1:0]     in_im [LANES],
  output logic signed [OUT_WIDTH-1:0] out_re [LANES],
  output logic signed [OUT_WIDTH-1:0] out_im [LANES]
);

  localparam int N = WIDTH;

  // K16[q] = K16[q mod 4] (-j)^(q div 4) and K16[3] = -j conj(K16[1]) hold
  // exactly, so only 2^14, 15137, 6270 and 11585 are built here.
  if (K16_RE[0] != 16384 || K16_IM[0] != 0 || K16_RE[1] != 15137 || K16_IM[1] != -6270 ||
      K16_RE[2] != 11585 || K16_IM[2] != -11585 || K16_RE[3] != 6270 || K16_IM[3] != -15137)
  begin : constant_check
    $error("K16 in the coefficient package differs from the shift-add terms");
  end

  // Round v or -v by SHIFT bits. rnd(v) is (v >>> SHIFT) plus bit
  // SHIFT - 1, and rnd(-v) is ~(v >>> SHIFT) plus one unless bit
  // SHIFT - 1 is set and a lower bit is set too.
  function automatic logic signed [OUT_WIDTH-1:0] round(input logic signed [OW-1:0] value,
                                                        input logic negate);
    logic signed [OUT_WIDTH-1:0] kept;
    logic                        carry;
    kept  = OUT_WIDTH'(value >>> SHIFT) ^ {OUT_WIDTH{negate}};
    carry = negate ? !value[SHIFT-1] || value[SHIFT-2:0] == '0 : value[SHIFT-1];
    return kept + OUT_WIDTH'(carry);
  endfunction

  logic [3:0] conjugated;

  assign conjugated = INVERSE ? 4'(5'd16 - {1'b0, index}) : index;

  if (TRUNCATE && (SHIFT != 14 || MULTIPLY)) begin : truncate_check
    $error("truncated kernel products are built for SHIFT 14 from shift-add terms only");
  end

  if (TRUNCATE) begin : truncated
    // Sums are kept from bit 11 of the exact product up, so every term
    // below it is floored on its own and the three guard bits carry the bias.
    localparam int V = WIDTH + 1;
    localparam int T = WIDTH + 4;

    function automatic logic signed [T-1:0] times15137(input logic signed [V:0] value,
                                                       input logic [2:0] bias);
      logic signed [T-1:0] high, low;
      high = ((T'(value) <<< 3) | T'(bias)) - T'(value >>> 1);
      low  = T'(value >>> 6) - T'(value >>> 3);
      return high + low + T'(value >>> 11);
    endfunction

    function automatic logic signed [T-1:0] times6270(input logic signed [V:0] value,
                                                      input logic [1:0] bias);
      logic signed [T-1:0] high, low;
      high = ((T'(value) <<< 2) | T'(bias)) - T'(value);
      low  = T'(value >>> 4) - T'(value >>> 10);
      return high + low;
    endfunction

    // Turn exactly by (-j)^(q div 4). K16[3] takes the operands of K16[1]
    // swapped, so both share one real and one imaginary form.
    logic [1:0] base, turns;
    logic       swap, select_a, negate_a, negate_b;

    assign base     = conjugated[1:0];
    assign turns    = conjugated[3:2];
    assign swap     = !EVEN && base == 2'd3;
    assign select_a = turns[0] ^ swap;
    assign negate_a = turns[1] ^ (swap & turns[0]);
    assign negate_b = turns[1] ^ (!swap & turns[0]);

    logic [1:0] base1, base2;

    always_ff @(posedge clk) begin
      base1 <= base;
      base2 <= base1;
    end

    for (genvar l = 0; l < LANES; l++) begin : lane
      // turn
      logic signed [V-1:0] a1, b1, a2, b2;

      always_ff @(posedge clk) begin
        a1 <= (V'(select_a ? in_im[l] : in_re[l]) ^ {V{negate_a}}) + V'(negate_a);
        b1 <= (V'(select_a ? in_re[l] : in_im[l]) ^ {V{negate_b}}) + V'(negate_b);
        a2 <= a1;
        b2 <= b1;
      end

      // form 11585 (a + b) and 11585 (b - a) in three parts each
      logic signed [V:0]   sum, difference;
      logic signed [T-1:0] sum_high, sum_middle, sum_low;
      logic signed [T-1:0] difference_high, difference_middle, difference_low;

      assign sum        = (V+1)'(a1) + (V+1)'(b1);
      assign difference = (V+1)'(b1) - (V+1)'(a1);

      always_ff @(posedge clk) begin
        sum_high          <= ((T'(sum) <<< 3) | T'(5)) - (T'(sum) <<< 1);
        sum_middle        <= T'(sum >>> 3) - T'(sum >>> 1);
        sum_low           <= T'(sum >>> 5) + T'(sum >>> 11);
        difference_high   <= ((T'(difference) <<< 3) | T'(5)) - (T'(difference) <<< 1);
        difference_middle <= T'(difference >>> 3) - T'(difference >>> 1);
        difference_low    <= T'(difference >>> 5) + T'(difference >>> 11);
      end

      logic signed [T-1:0] even_re, even_im;

      assign even_re = sum_high + sum_middle + sum_low;
      assign even_im = difference_high + difference_middle + difference_low;

      // form 15137 and 6270 products for K16[1] and K16[3]
      logic signed [T-1:0] odd_re, odd_im;

      if (EVEN) begin : no_odd
        assign odd_re = '0;
        assign odd_im = '0;
      end else begin : odd
        logic signed [T-1:0] re_first, re_second, im_first, im_second;

        always_ff @(posedge clk) begin
          re_first  <= times15137((V+1)'(a1), 3'd4);
          re_second <= times6270((V+1)'(b1), 2'd0);
          im_first  <= times15137((V+1)'(b1), base1 == 2'd3 ? 3'd0 : 3'd4);
          im_second <= times6270((V+1)'(a1), base1 == 2'd3 ? 2'd3 : 2'd0);
        end

        assign odd_re = re_first + re_second;
        assign odd_im = base2 == 2'd3 ? im_second - im_first : im_first - im_second;
      end

      // select and drop the guard bits
      always_ff @(posedge clk) begin
        case (base2)
          2'd0: begin
            out_re[l] <= OUT_WIDTH'(a2);
            out_im[l] <= OUT_WIDTH'(b2);
          end
          2'd2: begin
            out_re[l] <= OUT_WIDTH'(even_re >>> 3);
            out_im[l] <= OUT_WIDTH'(even_im >>> 3);
          end
          default: begin
            out_re[l] <= OUT_WIDTH'(odd_re >>> 3);
            out_im[l] <= OUT_WIDTH'(odd_im >>> 3);
          end
        endcase
      end
    end
  end else if (EVEN) begin : even_only
    // Only even indices arrive here, so the constants are 2^14 and 11585.
    // The parts are swapped ahead and negated in the output rounding.
    logic       swap0, base1, base2;
    logic [1:0] turns1, turns2;

    assign swap0 = conjugated[2];

    always_ff @(posedge clk) begin
      base1  <= conjugated[1:0] != 2'd0;
      turns1 <= conjugated[3:2];
      base2  <= base1;
      turns2 <= turns1;
    end

    for (genvar l = 0; l < LANES; l++) begin : lane
      logic signed [N-1:0] x1, y1, x2, y2;

      always_ff @(posedge clk) begin
        x1 <= swap0 ? in_im[l] : in_re[l];
        y1 <= swap0 ? in_re[l] : in_im[l];
        x2 <= x1;
        y2 <= y1;
      end

      // Form 11585 (x + y) and 11585 (y - x), either from two multiplier
      // blocks or with shift-add terms as 11585 = 45 * 2^8 + 65.
      logic signed [OW-1:0] s11585, d11585;

      if (MULTIPLY) begin : blocks
        logic signed [OW-1:0] x11585, y11585;

        always_ff @(posedge clk) begin
          x11585 <= in_re[l] * OW'(11585);
          y11585 <= in_im[l] * OW'(11585);
          s11585 <= x11585 + y11585;
          d11585 <= y11585 - x11585;
        end
      end else begin : terms
        logic signed [N:0]   s1, d1;
        logic signed [N+2:0] s3, d3;
        logic signed [N+6:0] s45, d45;
        logic signed [N+7:0] s65, d65;

        always_ff @(posedge clk) begin
          s1 <= (N+1)'(in_re[l]) + (N+1)'(in_im[l]);
          d1 <= (N+1)'(in_im[l]) - (N+1)'(in_re[l]);
        end

        assign s3 = ((N+3)'(s1) <<< 1) + (N+3)'(s1);
        assign d3 = ((N+3)'(d1) <<< 1) + (N+3)'(d1);

        always_ff @(posedge clk) begin
          s45 <= ((N+7)'(s3) <<< 4) - (N+7)'(s3);
          d45 <= ((N+7)'(d3) <<< 4) - (N+7)'(d3);
          s65 <= ((N+8)'(s1) <<< 6) + (N+8)'(s1);
          d65 <= ((N+8)'(d1) <<< 6) + (N+8)'(d1);
        end

        logic signed [N+6:0] s45_upper, d45_upper;

        assign s45_upper = s45 + (N+7)'(s65 >>> 8);
        assign d45_upper = d45 + (N+7)'(d65 >>> 8);
        assign s11585    = OW'($signed({s45_upper, s65[7:0]}));
        assign d11585    = OW'($signed({d45_upper, d65[7:0]}));
      end

      // select, turn and round
      logic signed [OW-1:0] exact_re, exact_im;

      always_comb begin
        if (base2) begin
          exact_re = turns2[0] ? d11585 : s11585;
          exact_im = turns2[0] ? s11585 : d11585;
        end else begin
          exact_re = OW'(x2) <<< 14;
          exact_im = OW'(y2) <<< 14;
        end
      end

      always_ff @(posedge clk) begin
        out_re[l] <= round(exact_re, turns2[1]);
        out_im[l] <= round(exact_im, turns2[1] ^ turns2[0]);
      end
    end
  end else begin : general
    // Carry the rounding half LSB inside the products where it is free, so
    // no rounding incrementer is built. Both 15137 products take it as bit
    // 3 of 16 x and the 11585 product of y as bit 5 of 64 y, which are
    // always zero. The x products of 6270 and 11585 go without it, because
    // every part that takes one of them also adds a y product that has it.
    localparam bit FOLD = SHIFT >= 11 && SHIFT <= 14;
    localparam logic [N+3:0] HALF15 = FOLD ? (N+4)'(1) << (SHIFT - 11) : '0;
    localparam logic [N+6:0] HALF45 = FOLD ? (N+7)'(1) << (SHIFT - 9) : '0;

    logic [1:0] base;
    logic [1:0] turns;

    assign base  = conjugated[1:0];
    assign turns = conjugated[3:2] + 2'(base == 2'd3);

    // select the constant and the rotation by a power of -j
    logic       swap, negate_x, negate_y;
    logic [1:0] base1, base2;
    logic [15:0] constant1;

    assign swap     = turns[0];
    assign negate_x = turns[1];
    assign negate_y = turns[1] ^ turns[0];

    always_ff @(posedge clk) begin
      base1     <= base;
      base2     <= base1;
      constant1 <= base == 2'd2 ? 16'd11585 : 16'd6270;
    end

    for (genvar l = 0; l < LANES; l++) begin : lane
      // Rotate one bit wider than the data, so that -2^(N-1) turns exactly.
      logic signed [N:0]   x1, y1;
      logic signed [N-1:0] part_x, part_y;

      assign part_x = swap ? in_im[l] : in_re[l];
      assign part_y = swap ? in_re[l] : in_im[l];

      always_ff @(posedge clk) begin
        x1 <= ((N+1)'(part_x) ^ {(N+1){negate_x}}) + (N+1)'(negate_x);
        y1 <= ((N+1)'(part_y) ^ {(N+1){negate_y}}) + (N+1)'(negate_y);
      end

      // Form the small multiples with two-operand adders only, so that no
      // multi-operand adder is built in LUTs.
      logic signed [N+3:0] x15, y15;
      logic signed [N+1:0] y3;
      logic signed [N+4:0] y19;

      assign x15 = (((N+4)'(x1) <<< 4) | HALF15) - (N+4)'(x1);
      assign y15 = (((N+4)'(y1) <<< 4) | HALF15) - (N+4)'(y1);
      assign y3  = ((N+2)'(y1) <<< 1) + (N+2)'(y1);
      assign y19 = ((N+5)'(y1) <<< 4) + (N+5)'(y3);

      // Select 59 y and 33 y, or 45 y and 65 y for K16[2], before the
      // registers, so one adder completes either product of y.
      logic signed [N+5:0] y63;
      logic signed [N+6:0] y_high;
      logic signed [N+7:0] y_low;
      logic signed [N+1:0] y3_late;
      logic signed [N:0]   x2, y2;

      always_ff @(posedge clk) begin
        y63 <= ((N+6)'(y1) <<< 6) - (N+6)'(y1);
        if (base1 == 2'd2) begin
          y_high <= FOLD ? (((N+7)'(y1) <<< 6) | HALF45) - (N+7)'(y19) : ((N+7)'(y3) <<< 4) - (N+7)'(y3);
          y_low  <= ((N+8)'(y1) <<< 6) + (N+8)'(y1);
        end else begin
          y_high <= ((N+7)'(y15) <<< 2) - (N+7)'(y1);
          y_low  <= ((N+8)'(y1) <<< 5) + (N+8)'(y1);
        end
        y3_late <= y3;
        x2      <= x1;
        y2      <= y1;
      end

      // Complete 15137 = 59 * 2^8 + 33, 6270 = 2 (3 * 2^10 + 63) and
      // 11585 = 45 * 2^8 + 65, adding only the bits above each shift.
      logic signed [N+6:0] y_upper;
      logic signed [N+1:0] y3_upper;

      assign y_upper  = y_high + (N+7)'(y_low >>> 8);
      assign y3_upper = y3_late + (N+2)'(y63 >>> 10);

      logic signed [OW-1:0] y_first, y6270;

      assign y_first = OW'($signed({y_upper, y_low[7:0]}));
      assign y6270   = OW'($signed({y3_upper, y63[9:0], 1'b0}));

      // Form the x products, 15137 x or 11585 x for the real part and 6270 x
      // or 11585 x for the imaginary part. A multiplier block can take the
      // second, which leaves only 15137 x in shift-add terms.
      logic signed [OW-1:0] x_first, x_other;

      if (MULTIPLY) begin : block
        logic signed [N+5:0] x59, x33, x59_upper;

        always_ff @(posedge clk) begin
          x_other <= x1 * $signed({1'b0, constant1});
          x59     <= ((N+6)'(x15) <<< 2) - (N+6)'(x1);
          x33     <= ((N+6)'(x1) <<< 5) + (N+6)'(x1);
        end

        assign x59_upper = x59 + (N+6)'(x33 >>> 8);
        assign x_first   = base2 == 2'd2 ? x_other : OW'($signed({x59_upper, x33[7:0]}));
      end else begin : terms
        logic signed [N+1:0] x3, x3_late;
        logic signed [N+5:0] x63;
        logic signed [N+6:0] x_high;
        logic signed [N+7:0] x_low;

        assign x3 = ((N+2)'(x1) <<< 1) + (N+2)'(x1);

        always_ff @(posedge clk) begin
          x63     <= ((N+6)'(x1) <<< 6) - (N+6)'(x1);
          x3_late <= x3;
          if (base1 == 2'd2) begin
            x_high <= ((N+7)'(x3) <<< 4) - (N+7)'(x3);
            x_low  <= ((N+8)'(x1) <<< 6) + (N+8)'(x1);
          end else begin
            x_high <= ((N+7)'(x15) <<< 2) - (N+7)'(x1);
            x_low  <= ((N+8)'(x1) <<< 5) + (N+8)'(x1);
          end
        end

        logic signed [N+6:0] x_upper;
        logic signed [N+1:0] x3_upper;

        assign x_upper  = x_high + (N+7)'(x_low >>> 8);
        assign x3_upper = x3_late + (N+2)'(x63 >>> 10);
        assign x_first  = OW'($signed({x_upper, x_low[7:0]}));
        assign x_other  = base2 == 2'd2 ? x_first : OW'($signed({x3_upper, x63[9:0], 1'b0}));
      end

      // Combine for the selected constant. K16[0] = 2^14 passes the rotated
      // data to the rounding, which selects only the bits it keeps.
      logic signed [OW-1:0] first_re, first_im, second_re, second_im;
      logic                 subtract_re, subtract_im;

      assign first_re    = x_first;
      assign second_re   = base2 == 2'd2 ? y_first : y6270;
      assign first_im    = y_first;
      assign second_im   = x_other;
      assign subtract_re = base2 == 2'd3;
      assign subtract_im = base2 != 2'd3;

      logic signed [OW-1:0] exact_re, exact_im;

      assign exact_re = base2 == 2'd0 ? OW'(x2) <<< 14
                                      : first_re + (second_re ^ {OW{subtract_re}}) + OW'(subtract_re);
      assign exact_im = base2 == 2'd0 ? OW'(y2) <<< 14
                                      : first_im + (second_im ^ {OW{subtract_im}}) + OW'(subtract_im);

      always_ff @(posedge clk) begin
        out_re[l] <= FOLD ? OUT_WIDTH'(exact_re >>> SHIFT) : round(exact_re, 1'b0);
        out_im[l] <= FOLD ? OUT_WIDTH'(exact_im >>> SHIFT) : round(exact_im, 1'b0);
      end
    end
  end

endmodule
