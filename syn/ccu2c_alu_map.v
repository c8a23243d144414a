// Carry-chain mapping of yosys $alu cells onto ECP5 CCU2C cells, written for
// this project and used by syn/synth.sh and scripts/ooc.sh in place of the
// stock mapping of synth_ecp5.
//
// Why: nextpnr-ecp5 starts every carry chain whose CIN is driven by a net,
// constant or not, with a feed-in cell of its own, a whole CCU2 that only
// makes the carry. The stock mapping drives CIN of the first CCU2C with the
// $alu carry input, which is almost always a constant, so every chain pays
// one extra slice. Here the chain makes its own carry in the lower half of
// its first CCU2C and leaves CIN unconnected, so nextpnr adds nothing.
//
// Half p of the chain (two halves per CCU2C):
//   p = 0               carry generator: LUT4 = 0 (no propagate) and the
//                       generate LUT2 gives CI, so the half's carry out is CI
//                       whatever arrives on the unconnected CIN;
//   p = 1 .. Y_WIDTH    bit i = p - 1: propagate AA ^ BB, generate AA, with
//                       the same LUT functions as a plain ripple adder;
//   p = Y_WIDTH + 1     only when Y_WIDTH is even, so the last CCU2C has a
//                       spare half: LUT4 = 0, and its sum output is the carry
//                       out of the top bit. nextpnr would otherwise add a
//                       feed-out cell when that carry is used as logic.
// With Y_WIDTH odd the top carry leaves on COUT as in the stock mapping.
// In the bit-0 form (LOW below: even Y_WIDTH, constant CI and BI) bit 0
// is plain logic, the generator makes bit 0's carry, bit i sits in half i,
// and there is no spare half.
// Every D input is tied high, as in the stock mapping: the propagate LUT4
// reads INIT[15:8] and the generate LUT2 reads INIT[3:0].
//
// syn/check_alu_map.sh proves this mapping equal to $alu for the widths and
// modes the design uses, with the CCU2C model shipped with yosys.

(* techmap_celltype = "$alu" *)
module _70_station_ccu2c_alu (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  (* force_downto *) input  [A_WIDTH-1:0] A;
  (* force_downto *) input  [B_WIDTH-1:0] B;
  (* force_downto *) output [Y_WIDTH-1:0] X, Y;
  input CI, BI;
  (* force_downto *) output [Y_WIDTH-1:0] CO;

  // Narrow adders go to plain logic, as in the stock flow
  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

  // Whether CI and BI are constants, and their values
  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;
  parameter _TECHMAP_CONSTMSK_BI_ = 0;
  parameter _TECHMAP_CONSTVAL_BI_ = 0;
  localparam CI_CONST = _TECHMAP_CONSTMSK_CI_ != 0;
  localparam BI_CONST = _TECHMAP_CONSTMSK_BI_ != 0;
  localparam CI_VAL   = _TECHMAP_CONSTVAL_CI_ != 0;
  localparam BI_VAL   = _TECHMAP_CONSTVAL_BI_ != 0;

  (* force_downto *) wire [Y_WIDTH-1:0] a_ext, b_ext;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_pos (.A(A), .Y(a_ext));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_pos (.A(B), .Y(b_ext));

  (* force_downto *) wire [Y_WIDTH-1:0] bb = BI ? ~b_ext : b_ext;

  // Low-bit form: with CI and BI constant and Y_WIDTH even, bit 0 leaves the
  // chain. Its sum is plain logic, and the generator half makes its carry,
  // maj(A[0], BB[0], CI), from A[0] and B[0] on its LUT2. The chain is then
  // one half shorter, which saves the cell that an even width would add.
  localparam LOW    = (CI_CONST && BI_CONST && (Y_WIDTH % 2) == 0) ? 1 : 0;
  localparam HALVES = Y_WIDTH + 1 - LOW;       // generator and one per bit
  localparam CELLS  = (HALVES + 1) / 2;
  localparam SPARE  = (HALVES % 2) == 1;       // last cell has a free half

  // Per-half LUT inputs and outputs; half p sits in cell p/2, half p%2;
  // bit i sits in half i + 1 - LOW
  (* force_downto *) wire [2*CELLS-1:0] ha, hb, hc, hs;
  (* force_downto *) wire [CELLS-1:0] cout;

  // LUT contents: ripple-adder bit (propagate A^B^C over INIT[15:8], generate
  // A over INIT[3:0]); generator of a constant 0 or 1, of the signal on A, or
  // of the carry out of bit 0 from A and B; and the spare half, which passes
  // its carry in to its sum output.
  localparam [15:0] INIT_BIT    = 16'b1001_0110_1010_1010;
  localparam [15:0] INIT_GEN_0  = 16'h0000;
  localparam [15:0] INIT_GEN_1  = 16'h000F;
  localparam [15:0] INIT_GEN_A  = 16'h000A;
  localparam [15:0] INIT_PASS   = 16'h0000;

  // generate LUT2 over (B, A) = (b[0], a[0]) for the carry out of bit 0
  function [3:0] low_carry_lut;
    input ci, bi;
    integer idx;
    reg av, bv;
    begin
      for (idx = 0; idx < 4; idx = idx + 1) begin
        av = idx[0];
        bv = idx[1] ^ bi;
        low_carry_lut[idx] = ci ? (av | bv) : (av & bv);
      end
    end
  endfunction
  localparam [15:0] INIT_GEN_LOW = {12'h000, low_carry_lut(CI_VAL, BI_VAL)};

  localparam [15:0] INIT_GEN = LOW ? INIT_GEN_LOW :
                               !CI_CONST ? INIT_GEN_A :
                               CI_VAL ? INIT_GEN_1 : INIT_GEN_0;

  genvar i, k;
  generate
    if (LOW) begin : gen_low
      assign ha[0] = a_ext[0];
      assign hb[0] = b_ext[0];
      assign Y[0] = a_ext[0] ^ bb[0] ^ CI;
      assign CO[0] = (a_ext[0] & bb[0]) | (CI & (a_ext[0] | bb[0]));
    end else begin : gen_plain
      assign ha[0] = CI_CONST ? 1'b0 : CI;
      assign hb[0] = 1'b0;
    end
    assign hc[0] = 1'b0;

    for (i = LOW; i < Y_WIDTH; i = i + 1) begin : bit_half
      assign ha[i+1-LOW] = a_ext[i];
      assign hb[i+1-LOW] = b_ext[i];
      assign hc[i+1-LOW] = BI;
      assign Y[i] = hs[i+1-LOW];
    end
    if (SPARE) begin : spare_half
      assign ha[HALVES] = 1'b0;
      assign hb[HALVES] = 1'b0;
      assign hc[HALVES] = 1'b0;
    end

    for (k = 0; k < CELLS; k = k + 1) begin : cell
      localparam [15:0] INIT_LO = (k == 0) ? INIT_GEN : INIT_BIT;
      localparam [15:0] INIT_HI = (SPARE && k == CELLS - 1) ? INIT_PASS : INIT_BIT;
      if (k == 0) begin : first
        CCU2C #(.INIT0(INIT_LO), .INIT1(INIT_HI), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c_i (
          .A0(ha[0]), .B0(hb[0]), .C0(hc[0]), .D0(1'b1),
          .A1(ha[1]), .B1(hb[1]), .C1(hc[1]), .D1(1'b1),
          .S0(hs[0]), .S1(hs[1]), .COUT(cout[0]));
      end else begin : next
        CCU2C #(.INIT0(INIT_LO), .INIT1(INIT_HI), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c_i (
          .CIN(cout[k-1]),
          .A0(ha[2*k]), .B0(hb[2*k]), .C0(hc[2*k]), .D0(1'b1),
          .A1(ha[2*k+1]), .B1(hb[2*k+1]), .C1(hc[2*k+1]), .D1(1'b1),
          .S0(hs[2*k]), .S1(hs[2*k+1]), .COUT(cout[k]));
      end
    end

    // Carry out of bit i leaves half p = i + 1 - LOW. A half-1 carry is the
    // cell's COUT; a half-0 carry is inside the cell, so it is rebuilt from
    // the carry into the bit, except for the top bit, which the spare half
    // gives.
    for (i = LOW; i < Y_WIDTH; i = i + 1) begin : carry_out
      if ((i + 1 - LOW) % 2 == 1) begin : from_cout
        assign CO[i] = cout[(i+1-LOW)/2];
      end else if (SPARE && i == Y_WIDTH - 1) begin : from_spare
        assign CO[i] = hs[HALVES];
      end else begin : from_logic
        assign CO[i] = (a_ext[i] & bb[i]) | (CO[i-1] & (a_ext[i] | bb[i]));
      end
    end
  endgenerate

  assign X = a_ext ^ bb;
endmodule
