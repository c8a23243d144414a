# Out-of-context run: analysis bank

The analysis bank of one antenna (`analysis_bank`, with `fft_engine` and its
`fft_*` parts) is placed and routed alone on the LFE5U-85F, speed grade 7, at
80 MHz with seed 1. You start it with `make ooc-banks`, which runs:

    scripts/ooc.sh analysis_bank 80 build/banks/ooc-analysis \
      rtl/core/station_pkg.sv rtl/core/station_coeffs_pkg.sv \
      rtl/wrap/ecp5/mem_sdp.sv rtl/core/fft_delay.sv rtl/core/fft_butterfly.sv \
      rtl/core/fft_k16_multiplier.sv rtl/core/fft_twiddle.sv rtl/core/fft_engine.sv \
      rtl/core/analysis_bank.sv

The run now reads the ECP5 memory wrapper, as the FPGA build does. The
earlier runs read the generic model, which let yosys put the 64-word
history buffers in block RAM and emulate read-during-write behaviour on
every block RAM.

## Cause

The earlier bank took 7,484 TRELLIS_COMB against a target of at most
4,500. Most of it was carry chains of 29 to 31 bits after the K16
multipliers, because each FFT pass was exact until one rounding at its
end. The specification now rounds every K16 product by 14 bits as soon as
it is formed, so the words after each kernel multiplier stay close to the
data width.

## Changes

- Kernel multipliers. Each product is rounded right after the final adder
  with an incrementer, `(v >>> 14)` plus bit 13. The first-pass output
  shrinks from 29 to 15 bits, and the butterflies and delay lines after it
  shrink with it (stage D 16, stage E 17 bits, no first-pass rounding
  register).
- Second pass. The sum lane multiplies by K16[0] = 2^14, which the rounding
  leaves exact, so its kernel multiplier became a three-cycle delay. The
  difference lane only sees K16[0], K16[2], K16[4] and K16[6], so it builds
  only the 11585 products, selects one without an adder and takes the sign
  of the turn in its rounding (`rnd(-v)` as `~(v >>> 14)` plus a carry).
  Its output is 18 bits, since |Y'| <= 46,323 bounds it by 92,648, and the
  last two butterflies run at 19 and 20 bits with no final rounding.
- Twiddle. The partial products are summed modulo 2^34, which holds
  |Y T| < 2^33 exactly. The negation of the -j turn shares the rounding
  incrementer, which removed one 17-bit negation per lane.
- Memories. Every memory whose read can never meet a write to the same
  address uses `mem_sdp #(.COLLISION_FREE(1))`: the FFT delay lines (read
  address one ahead of the write address), the input ping-pong and the bin
  reorder banks (the read port is enabled only during the 64-cycle sweep
  of the other half), and the filter histories (written one cycle after
  the read of the same word). The generic model checks the promise in
  every bank test.

The pass decomposition of the specification (n1 = 4a + b, k1 = c + 4d in
the first pass, n2 = 4e + f, k2 = g + 2h in the second) matches the stage
order of the engine: stages A and B sum over a, stages D and E over b,
stage F over e and stages G and H over f, with the kernel multipliers in
between.

## Result

| Item | Before | After |
|---|---|---|
| Fmax, clk | 93.64 MHz | 95.98 MHz |
| Worst path | 10.68 ns, stage phase counter into the stage H adder | 10.42 ns, stage C phase counter through the kernel index into the rotation adder (7.58 ns routing) |
| TRELLIS_COMB | 7,484 | 7,122 |
| LUT4 / CCU2C (yosys) | 3,054 / 1,603 | 2,846 / 1,408 |
| TRELLIS_FF | 4,868 | 3,918 |
| TRELLIS_RAMW (DPR16X4) | 91 | 135 |
| DP16KD | 9 | 7 |
| MULT18X18D | 14 | 14 |
| Place and route time | 118 s | 96 s |

    Info: Max frequency for clock 'clk': 95.98 MHz (PASS at 80.00 MHz)
    Info: 2.84 ns logic, 7.58 ns routing

Note that TRELLIS_COMB counts four LUTs for every DPR16X4 and a carry cell
at the ends of every chain, so it exceeds LUT4 plus two per CCU2C by about
900. The history buffers moved from block RAM to LUT RAM with the ECP5
wrapper, which added 44 DPR16X4 (about 176 COMB) and saved two DP16KD.

`make test-banks` passes: the FFT engine against the specification's
steps in both directions, the bank outputs against the spec-level
reference and the project model bit for bit, and the DSP check (14
MULT18X18D, no other DSP primitive, no cascade). The new engine check was
run once against the previous engine, which rounds each pass once, and
failed 9 of 14 frames.

## Targets not met

The bank is at 7,122 COMB against at most 4,500, so the target is missed
by 2,600. FF (3,918) and DP16KD (7) are within their targets. A
per-instance count (hierarchy kept) gives the remaining split:

| Part | COMB | FF |
|---|---|---|
| K16 multipliers, first pass (two lanes) | 1,508 | 700 |
| K16 multiplier, second pass (one lane) | 380 | 252 |
| Twiddle multipliers (two lanes, ROM, rounding) | 967 | 550 |
| Butterflies and commutators (six stages) | 912 | 416 |
| Engine control | 262 | 123 |
| Bank top (filter sums, separation, requantizer, control) | 1,388 | 1,019 |

The first-pass kernel multipliers still build all six constant products
and a 29-bit exact sum in front of the rounding, which the bit-exact
rounding needs. Steps that were evaluated but not taken:

- Negating the turn in the output rounding of the first-pass multipliers
  as well. It removes the rotation adders but adds an XOR per output bit,
  and it made each multiplier about 40 COMB larger.
- Delay lines of depth 4 in LUT RAM. Each DPR16X4 costs four COMB, so this
  trades about 100 FF for 20 COMB per line, which the COMB target cannot
  afford.
- Quarter-wave twiddle ROM. It would replace two 64-entry ROMs by a
  17-entry table, but it needs two 17-bit conditional negations per lane.
  It was not built for lack of time.

Not checked: other seeds and the in-context result.

## Saturation and kernel rounding

The bank was cut further while staying bit-exact. Every clip and range
flag compared a word with a constant, which yosys builds as one or two
carry chains of the full word width. They now test the bits above the
limit and, for the negative limit, whether the lower bits are zero. This
covers the filter branch clip, the requantizer clip and its 13-bit flag
in the bank, and the inverse clips in the engine and twiddle.

The first-pass kernel multipliers no longer have a rounding incrementer.
The half LSB of the 14-bit rounding is carried inside the sum instead. The
15137 products take it as bit 3 of 15x, which is zero before the
subtraction, and K16[0] and K16[2] take it in the operand of the final
adder that was zero for them. This needs SHIFT of at most 14, so the
inverse first pass (SHIFT 19) and the second-pass multiplier, which rounds
a negated value, keep their incrementers.

Both runs use seed 1 and the same scripts; the tree before the change was
run again for the first column.

| Item | Before | After |
|---|---|---|
| Fmax, clk | 103.19 MHz | 110.82 MHz |
| TRELLIS_COMB | 7,120 | 6,787 |
| LUT4 / CCU2C (yosys) | 2,844 / 1,408 | 2,879 / 1,264 |
| TRELLIS_FF | 3,918 | 3,918 |
| TRELLIS_RAMW (DPR16X4) | 135 | 135 |
| DP16KD | 7 | 7 |
| MULT18X18D | 14 | 14 |

    Info: Max frequency for clock 'clk': 110.82 MHz (PASS at 80.00 MHz)
    Info: 2.90 ns logic, 6.12 ns routing

`make test-banks` and `make lint-banks` pass after the change.

Steps that were measured with yosys alone (one twiddle lane) and dropped:

- Twiddle table holding d - c and c + d. It removes two 18-bit adders but
  the 55-bit table takes 115 more LUT4 than the 36-bit one.
- Twiddle table in LUT RAM. yosys finds no mapping for a ROM onto
  DPR16X4, and the core may not instantiate the primitive.
- Moving the depth-8 delay lines of stage E into flip-flops. It would save
  64 COMB per bank for 512 FF, and the synthesis bank is already over its
  FF target.

The bank is still 2,300 COMB over the target of 4,500. The first-pass
kernel multipliers (about 1,440 COMB) and the twiddle tables (about 300
LUT4 per lane) remain the largest parts. Not checked: other seeds and the
in-context result.

## Quarter-wave twiddle table

Each twiddle lane held a 64-entry table of c and d for its frame phases.
With a 6-bit address, every table bit needs several LUT4, and yosys gave
about 290 LUT4 for the upper lane and 360 for the lower one. The lane now
splits q = 32 m + r and uses T[q] = (-j)^m T[r], which holds exactly for
every entry of the coefficient package. A 64-entry index table gives r,
m and the bypass flag (r = 0), and a 32-entry table gives c and d of
T[r]. The turn by (-j)^m is applied after the multipliers as a swap of
the two parts and a negation. The negation shares the rounding
incrementer, since rnd(-v, 16) equals ~(v >>> 16) plus one when the 16
dropped bits are at most one half. The trivial -j turn is now the bypass
with m = 1, so the bypass only selects between the data and the product.

The two lookups in a row were too slow from the combinational stage
phase, which reached the cpd1 register at 85.55 MHz in a first run. The
twiddle tap of the engine therefore runs one cycle ahead, and the lane
registers its index before the data arrive. The DSP input and output
registers are unchanged, and so is the latency of the lane.

An octant table was not built. It would halve the 32-entry table, but
the second octant swaps c and d with a change of sign, which needs either
a negation or a second table.

Both runs use seed 1 and `make ooc-banks`. The first column is the tree
before the change, run again.

| Item | Before | After |
|---|---|---|
| Fmax, clk | 110.82 MHz | 106.32 MHz |
| Worst path | 9.02 ns, stage phase through the twiddle table and sum into cpd1 | 9.40 ns, stage start into the first-pass kernel multiplier (6.63 ns routing) |
| TRELLIS_COMB | 6,787 | 6,623 |
| LUT4 / CCU2C (yosys) | 2,879 / 1,264 | 2,719 / 1,262 |
| TRELLIS_FF | 3,918 | 3,932 |
| TRELLIS_RAMW (DPR16X4) | 135 | 135 |
| DP16KD | 7 | 7 |
| MULT18X18D | 14 | 14 |

    Info: Max frequency for clock 'clk': 106.32 MHz (PASS at 80.00 MHz)
    Info: 2.77 ns logic, 6.63 ns routing

One twiddle lane synthesized alone by yosys gives these counts:

| Lane | Before LUT4 / CCU2C / FF | After LUT4 / CCU2C / FF |
|---|---|---|
| Upper, forward | 288 / 79 / 274 | 220 / 78 / 282 |
| Lower, forward | 363 / 79 / 276 | 231 / 78 / 285 |

The bank saves 164 COMB, about 80 per lane, which is well below the
earlier estimate of 300 LUT4 per lane. The index table, the swap, the
negation and the tie test take back part of the table saving.

`make lint-banks` and `make test-banks` pass after the change. The engine
check does not reach a rounding tie on a negated part, and a lane that
rounded such ties down still passed it. The new lane was therefore
compared with the previous one outside the tree, on 4 million random
inputs and phases for each lane and direction, with no mismatch. The same
comparison failed on the lane that rounded negated ties down. Not checked:
other seeds and the in-context result.

Later figures of this unit, after the area pass, are in
`runs/area-pass.md`.
