# Out-of-context run: analysis bank

The analysis bank of one antenna (`analysis_bank`, with `fft_engine` and its
`fft_*` parts) was placed and routed alone on the LFE5U-85F, speed grade 7, at
80 MHz with seed 1:

    scripts/ooc.sh analysis_bank 80 build/banks/ooc-analysis \
      rtl/core/station_pkg.sv rtl/core/station_coeffs_pkg.sv \
      rtl/wrap/generic/mem_sdp.sv rtl/core/fft_delay.sv rtl/core/fft_butterfly.sv \
      rtl/core/fft_k16_multiplier.sv rtl/core/fft_twiddle.sv rtl/core/fft_engine.sv \
      rtl/core/analysis_bank.sv

`make ooc-banks` runs the same command for both banks. The runs below use
the generated coefficient package.

## Where the area went

The first bank closed timing easily but took 8,182 TRELLIS_COMB against an
estimate of about 3,600. To find the cause, the bank was synthesized with
its hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`)
and each instance counted. COMB is LUT4 plus two per CCU2C, so RAM LUTs of
the delay lines (DPR16X4) are listed apart.

| Part | COMB | FF | DPR16X4 |
|---|---|---|---|
| K16 multipliers, first pass (two lanes) | 1,924 | 1,132 | 0 |
| K16 multipliers, second pass (two lanes) | 2,306 | 1,356 | 0 |
| Twiddle multipliers (two lanes, ROM, rounding) | 1,323 | 687 | 0 |
| Butterfly adders and commutators (six stages) | 1,442 | 1,275 | 0 |
| Butterfly delay lines | 90 | 984 | 88 |
| Engine control and pass rounding | 398 | 360 | 0 |
| Bank top (filter sums, separation, requantizer, control) | 1,561 | 1,183 | 3 |
| Block RAM wrappers (read-during-write logic) | 210 | 395 | 0 |

With the hierarchy kept, the second-pass kernels are overcounted, because
one has a constant index and the other uses two of its four constants. Flat
synthesis removes most of that (6,994 COMB in yosys against 9,254 here).
The rest is real: each kernel multiplier built all six constant products
(15137 and 6270 of both parts, 11585 of the sum and difference) at the full
29-bit output width, with three register stages of 29-bit partial sums. The
butterflies had a register stage that only held the rotated operand, and its
negation cost a second adder. The passes, the twiddle sums and the filter
branches each added a full-width rounding constant.

## Changes

- Kernel multiplier. K16[3] is taken as -j conj(K16[1]), so one set of four
  products (15137 and 6270 of the rotated parts) serves K16[1] and K16[3].
  K16[2] uses x + y and y - x from before the rotation, which turns the
  rotation into a swap and a sign. Every constant is a small multiple shifted
  and added to another (15137 = 59 · 2^8 + 33, 6270 = 2 (3 · 2^10 + 63),
  11585 = 45 · 2^8 + 65), so each adder only spans the bits above its shift.
  Only two-operand adders are written, because yosys built a three-operand
  sum in LUTs. The last adder picks add or subtract instead of choosing among
  four sums. Latency went from four cycles to three.
- Butterfly. The rotation by -j swaps the parts and exchanges add and
  subtract, so the operand register and its negation are gone. Latency went
  from depth + 2 to depth + 1.
- Rounding. `rnd(v, s)` is computed as `(v >>> s)` plus bit `s - 1`, an
  incrementer on the kept bits, in both passes, the twiddle and the filter
  branch. The odd-hop negation and the requantizer's half LSB share one adder
  as `~v + (2^q + 1)`. The exact value before rounding is unchanged, so the
  results are bit for bit the same.
- Twiddle. The ROM holds c and d (17 bits each, since T[64] and T[96] never
  occur), and d - c and c + d are formed in front of the DSP input registers.
  The register after the product sum was merged into the rounding stage.
- Control. Each engine stage starts its phase counter from the counter of
  the stage before it, which replaced an 81-bit start shift register. The
  filter branch register and one bin-sweep stage were merged.

The DSP input and output registers were kept, so the multipliers still see
the same pipeline as in silicon.

## Result

| Item | Before | After |
|---|---|---|
| Fmax, clk | 133.28 MHz | 93.64 MHz |
| Worst path | 7.51 ns, twiddle operand register through MULT18X18D | 10.68 ns, stage phase counter through the commutator select into the stage H adder (7.42 ns routing) |
| TRELLIS_COMB | 8,182 | 7,484 |
| LUT4 / CCU2C (yosys) | 3,808 / 1,593 | 3,054 / 1,603 |
| TRELLIS_FF | 6,383 | 4,868 |
| TRELLIS_RAMW (DPR16X4) | 91 | 91 |
| DP16KD | 9 | 9 |
| MULT18X18D | 14 | 14 |
| Place and route time | 155 s | 118 s |

    Info: Max frequency for clock 'clk': 93.64 MHz (PASS at 80.00 MHz)
    Info: 3.26 ns logic, 7.42 ns routing

`make test-banks` passes with the FFT engine, bank and DSP checks, and the
bank outputs also match the project model (`model/station_model`) bit for
bit in every case.

## Targets not met

The bank misses its area targets: 7,484 COMB against at most 4,500, 4,868
FF against about 4,000, and 9 DP16KD against 6 to 8. The FF count fell by
24%, the COMB count by only 9%, because the CCU2C count is set by the
carry chains themselves. The datapath after the K16 multipliers is 29 to
31 bits wide, because the first pass is exact until its single rounding,
and the butterflies and commutators on it are needed in every
delay-commutator pipeline. Further steps that were not taken for lack of
time:

- Block RAM wrapper. `mem_sdp` lets yosys emulate read-old-data on a
  same-address collision, which costs 46 LUT4 and up to 89 FF per DP16KD
  instance. With `(* no_rw_check *)` on the store array the bank drops to
  7,277 COMB and 4,513 FF (pack-only count). The wrapper belongs to the
  shared wrappers, so the change is requested, not made.
- Bin reorder banks. Each 40-bit bank takes two DP16KD. Keeping 36 bits in
  one DP16KD and 4 bits in LUT RAM would save two DP16KD for about 100 COMB.
- Twiddle ROM. A 17-entry quarter-wave table with index arithmetic would
  replace the two 64-entry ROMs.

Not checked: other seeds and the in-context result.
