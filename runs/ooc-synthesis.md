# Out-of-context run: synthesis bank

The synthesis bank of one antenna (`synthesis_bank`, with the inverse
`fft_engine`) is placed and routed alone on the LFE5U-85F, speed grade 7, at
80 MHz with seed 1. You start it with `make ooc-banks`, which runs:

    scripts/ooc.sh synthesis_bank 80 build/banks/ooc-synthesis \
      rtl/core/station_pkg.sv rtl/core/station_coeffs_pkg.sv \
      rtl/wrap/ecp5/mem_sdp.sv rtl/core/fft_delay.sv rtl/core/fft_butterfly.sv \
      rtl/core/fft_k16_multiplier.sv rtl/core/fft_twiddle.sv rtl/core/fft_engine.sv \
      rtl/core/synthesis_bank.sv

As for the analysis bank, the run now reads the ECP5 memory wrapper.

## Cause

The earlier bank took 9,252 TRELLIS_COMB against a target of at most
5,000. The inverse first pass takes a 20-bit spectrum and was exact until a
single rounding by 19 bits, so its kernel multipliers, butterflies and
rounding ran 37 to 39 bits wide.

## Changes

The engine changes of the analysis record apply here too. In the inverse,
each first-pass K16 product is rounded by 19 bits at once, so the kernel
output is 18 bits (|B| <= 92,637) instead of 37. Stages D and E run at 19
and 20 bits, and the clip to 65,535 moved behind stage E. The second-pass
product of the difference lane is rounded by 14 bits to 19 bits, because
there |C| is only bounded by the clip of Y' (|D| <= 185,360), and the clip
to 131,071 sits behind stage H. The sum lane of the second pass is exact
and only delayed, as in the analysis bank.

The bin copies and the four IFFT output histories use
`mem_sdp #(.COLLISION_FREE(1))`. Their read ports are enabled only during
the sweep, while writes go to the other half of the bin copies or to the
slot after the four history slots being read.

## Result

| Item | Before | After |
|---|---|---|
| Fmax, clk | 94.90 MHz | 98.09 MHz |
| Worst path | 10.54 ns, stage phase counter into the stage E adder | 10.19 ns, twiddle product register through the sum, rounding and clip into the output register (5.74 ns routing) |
| TRELLIS_COMB | 9,252 | 7,699 |
| LUT4 / CCU2C (yosys) | 3,616 / 2,089 | 3,043 / 1,741 |
| TRELLIS_FF | 5,379 | 4,538 |
| TRELLIS_RAMW (DPR16X4) | 122 | 84 |
| DP16KD | 10 | 10 |
| MULT18X18D | 14 | 14 |
| Place and route time | 109 s | 101 s |

    Info: Max frequency for clock 'clk': 98.09 MHz (PASS at 80.00 MHz)
    Info: 4.45 ns logic, 5.74 ns routing

`make test-banks` passes, with every output sample equal to the
spec-level reference and to the project model.

## Targets not met

The bank is at 7,699 COMB against at most 5,000, 4,538 FF against about
4,000 and 10 DP16KD against 6 to 8. A per-instance count (hierarchy kept)
gives the remaining split:

| Part | COMB | FF |
|---|---|---|
| K16 multipliers, first pass (two lanes, 22-bit input) | 2,090 | 1,000 |
| K16 multiplier, second pass (one lane) | 414 | 256 |
| Twiddle multipliers (two lanes, ROM, rounding, clip) | 1,092 | 556 |
| Butterflies and commutators (six stages) | 1,064 | 480 |
| Engine control and clips | 772 | 295 |
| Bank top (restore, packing, overlap-add sums, control) | 1,212 | 1,085 |

The ten DP16KD are the two 48-bit bin copies (two each), the four history
memories (one each) and the tap ROM (two). A DP16KD reads at most 36 bits a
cycle, and the bin copies need 96 bits a cycle from two addresses, so the
count can only fall to eight by moving 12 bits of each copy to LUT RAM. At
four COMB per DPR16X4 that costs about 180 COMB, which the COMB target
cannot afford, so it was not done.

Not checked: other seeds and the in-context result.

## Saturation and kernel rounding

The clips of the inverse engine (behind the first pass, at the twiddle and
at the output) and the final clip of the filter now test the bits above
the limit instead of comparing with a constant, which had built two carry
chains per clip. The engine has twelve such clips, so most of the saving
is there. The kernel rounding change of the analysis record does not
apply, because the inverse first pass rounds by 19 bits and no free bit is
left in the product terms at that weight.

Both runs use seed 1; the tree before the change was run again for the
first column.

| Item | Before | After |
|---|---|---|
| Fmax, clk | 95.22 MHz | 92.75 MHz |
| Worst path | 10.50 ns, twiddle product register through the sum, rounding and clip (5.92 ns routing) | 10.78 ns, stage phase counter into the stage H adder (7.72 ns routing) |
| TRELLIS_COMB | 7,711 | 7,427 |
| LUT4 / CCU2C (yosys) | 3,055 / 1,741 | 3,123 / 1,601 |
| TRELLIS_FF | 4,538 | 4,538 |
| TRELLIS_RAMW (DPR16X4) | 84 | 84 |
| DP16KD | 10 | 10 |
| MULT18X18D | 14 | 14 |

    Info: Max frequency for clock 'clk': 92.75 MHz (PASS at 80.00 MHz)
    Info: 3.06 ns logic, 7.72 ns routing

`make test-banks` and `make lint-banks` pass after the change. The bank is
still 2,400 COMB over the target of 5,000. Folding the odd-hop negation of
the restore into the packing adders was considered; it saves at most six
13-bit negations and adds XOR terms in front of the shifters, so it was
not built. Not checked: other seeds and the in-context result.

## Quarter-wave twiddle table

The twiddle change of the analysis record applies to the inverse as well,
where the lane holds the conjugate T[r]* and turns by j^m. The turn added
a logic level in front of the rounding, and the inverse clip then set the
worst path (twiddle product register through the sum, turn, rounding and
clip, 85.17 MHz). The zero test of the low 16 bits in the negative clip
now comes from the incrementer input (all ones with a carry, all zeros
without), so it runs beside the carry chain. This costs 12 LUT4 on the
upper lane and 2 on the lower one.

Both runs use seed 1 and `make ooc-banks`. The first column is the tree
before the change, run again.

| Item | Before | After |
|---|---|---|
| Fmax, clk | 92.75 MHz | 93.92 MHz |
| Worst path | 10.78 ns, stage phase counter into the stage H adder (7.72 ns routing) | 10.65 ns, twiddle product register through the sum, turn, rounding and clip (6.19 ns routing) |
| TRELLIS_COMB | 7,427 | 7,260 |
| LUT4 / CCU2C (yosys) | 3,123 / 1,601 | 2,960 / 1,599 |
| TRELLIS_FF | 4,538 | 4,550 |
| TRELLIS_RAMW (DPR16X4) | 84 | 84 |
| DP16KD | 10 | 10 |
| MULT18X18D | 14 | 14 |

    Info: Max frequency for clock 'clk': 93.92 MHz (PASS at 80.00 MHz)
    Info: 4.45 ns logic, 6.19 ns routing

One inverse twiddle lane synthesized alone by yosys goes from 330 to 275
LUT4 (upper) and from 405 to 280 LUT4 (lower), with 79 to 78 CCU2C and
eight more FF for the registered index. The bank saves 167 COMB.

`make lint-banks` and `make test-banks` pass after the change. The
comparison of the new lane with the previous one on 4 million random
inputs, described in the analysis record, was run for the inverse lanes
too, with no mismatch. Not checked: other seeds and the in-context result.

Later figures of this unit, after the area pass, are in
`runs/area-pass.md`.
