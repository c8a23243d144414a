// FFT multiplier by the 16-point kernel constants
module fft_k16_multiplier
  import station_coeffs_pkg::*;
#(
  parameter int WIDTH   = 16,
  parameter bit INVERSE = 1'b0,
  localparam int OW     = WIDTH + 15
) (
  input  logic                    clk,
  input  logic [3:0]              index,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [OW-1:0]    out_re,
  output logic signed [OW-1:0]    out_im
);

  // K16[q] = K16[q mod 4] (-j)^(q div 4) holds exactly, so only the
  // constants 2^14, 15137, 11585 and 6270 are built here.
  if (K16_RE[0] != 16384 || K16_IM[0] != 0 || K16_RE[1] != 15137 || K16_IM[1] != -6270 ||
      K16_RE[2] != 11585 || K16_IM[2] != -11585 || K16_RE[3] != 6270 || K16_IM[3] != -15137)
  begin : constant_check
    $error("K16 in the coefficient package differs from the shift-add terms");
  end

  logic [3:0] conjugated;
  assign conjugated = INVERSE ? 4'(5'd16 - {1'b0, index}) : index;

  // rotate by a power of -j
  logic signed [WIDTH-1:0] x1, y1;
  logic [1:0]              base1;

  always_ff @(posedge clk) begin
    base1 <= conjugated[1:0];
    case (conjugated[3:2])
      2'd0: begin x1 <=  in_re; y1 <=  in_im; end
      2'd1: begin x1 <=  in_im; y1 <= -in_re; end
      2'd2: begin x1 <= -in_re; y1 <= -in_im; end
      default: begin x1 <= -in_im; y1 <= in_re; end
    endcase
  end

  // form partial sums of the shift-add terms
  logic signed [OW-1:0] x, y, s, d;
  assign x = OW'(x1);
  assign y = OW'(y1);
  assign s = OW'(x1) + OW'(y1);
  assign d = OW'(y1) - OW'(x1);

  logic signed [OW-1:0] x15_a, x15_b, y15_a, y15_b, x6_a, x6_b, y6_a, y6_b;
  logic signed [OW-1:0] s11_a, s11_b, d11_a, d11_b, x2, y2;
  logic signed [OW-1:0] x1_late, y1_late, s_late, d_late;
  logic [1:0]           base2;

  always_ff @(posedge clk) begin
    x15_a <= (x <<< 14) - (x <<< 10);
    x15_b <= (x <<< 5) - (x <<< 8);
    y15_a <= (y <<< 14) - (y <<< 10);
    y15_b <= (y <<< 5) - (y <<< 8);
    x6_a  <= (x <<< 12) + (x <<< 11);
    x6_b  <= (x <<< 7) - (x <<< 1);
    y6_a  <= (y <<< 12) + (y <<< 11);
    y6_b  <= (y <<< 7) - (y <<< 1);
    s11_a <= (s <<< 13) + (s <<< 12);
    s11_b <= (s <<< 8) - (s <<< 10);
    d11_a <= (d <<< 13) + (d <<< 12);
    d11_b <= (d <<< 8) - (d <<< 10);
    x1_late <= x;
    y1_late <= y;
    s_late  <= (s <<< 6) + s;
    d_late  <= (d <<< 6) + d;
    x2    <= x <<< 14;
    y2    <= y <<< 14;
    base2 <= base1;
  end

  // complete the products
  logic signed [OW-1:0] x15, y15, x6, y6, s11, d11, x3, y3;
  logic [1:0]           base3;

  always_ff @(posedge clk) begin
    x15   <= x15_a + x15_b + x1_late;
    y15   <= y15_a + y15_b + y1_late;
    x6    <= x6_a + x6_b;
    y6    <= y6_a + y6_b;
    s11   <= s11_a + s11_b + s_late;
    d11   <= d11_a + d11_b + d_late;
    x3    <= x2;
    y3    <= y2;
    base3 <= base2;
  end

  // combine for the selected constant
  always_ff @(posedge clk)
    case (base3)
      2'd0: begin out_re <= x3;        out_im <= y3;        end
      2'd1: begin out_re <= x15 + y6;  out_im <= y15 - x6;  end
      2'd2: begin out_re <= s11;       out_im <= d11;       end
      default: begin out_re <= x6 + y15; out_im <= y6 - x15; end
    endcase

endmodule
