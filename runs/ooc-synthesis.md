# Out-of-context run: synthesis bank

The synthesis bank of one antenna (`synthesis_bank`, with the inverse
`fft_engine`) was placed and routed alone on the LFE5U-85F, speed grade 7, at
80 MHz with seed 1:

    scripts/ooc.sh synthesis_bank 80 build/banks/ooc-synthesis \
      rtl/core/station_pkg.sv rtl/core/station_coeffs_pkg.sv \
      rtl/wrap/generic/mem_sdp.sv rtl/core/fft_delay.sv rtl/core/fft_butterfly.sv \
      rtl/core/fft_k16_multiplier.sv rtl/core/fft_twiddle.sv rtl/core/fft_engine.sv \
      rtl/core/synthesis_bank.sv

`make ooc-banks` runs the same command. The runs below use the generated
coefficient package.

## Where the area went

The same per-instance count as for the analysis bank (hierarchy kept, COMB
as LUT4 plus two per CCU2C) gave this breakdown of the first bank:

| Part | COMB | FF | DPR16X4 |
|---|---|---|---|
| K16 multipliers, first pass (two lanes, 22-bit input) | 2,698 | 1,580 | 0 |
| K16 multipliers, second pass (two lanes) | 2,314 | 1,356 | 0 |
| Twiddle multipliers | 1,371 | 715 | 0 |
| Butterfly adders and commutators | 1,666 | 1,467 | 0 |
| Butterfly delay lines | 122 | 1,080 | 120 |
| Engine control and pass rounding (39-bit first pass) | 970 | 384 | 0 |
| Bank top (restore, packing, overlap-add sums, control) | 1,216 | 1,115 | 2 |
| Block RAM wrappers (read-during-write logic) | 300 | 542 | 0 |

The second-pass kernels are overcounted here for the reason given in the
analysis record. The inverse first pass takes a 20-bit spectrum, so its
kernel multipliers and butterflies run 8 bits wider than in the analysis
bank, and its 39-bit rounding with saturation was built with full-width
constant adders.

## Changes

The engine changes of the analysis record apply here too (kernel
multiplier, butterfly, rounding, twiddle, stage counters). In the bank top,
the odd-hop sign is applied to the 12-bit bin before the 2^(7 - r) shift
(13 bits instead of 20), and the overlap-add rounds with an incrementer
after the last sum, which also removed one register stage.

## Result

| Item | Before | After |
|---|---|---|
| Fmax, clk | 98.98 MHz | 94.90 MHz |
| Worst path | 10.10 ns, bin counter through the group shift select and restore shift | 10.54 ns, stage phase counter through the commutator select into the stage E adder (7.18 ns routing) |
| TRELLIS_COMB | 10,033 | 9,252 |
| LUT4 / CCU2C (yosys) | 4,533 / 2,047 | 3,616 / 2,089 |
| TRELLIS_FF | 6,997 | 5,379 |
| TRELLIS_RAMW (DPR16X4) | 122 | 122 |
| DP16KD | 10 | 10 |
| MULT18X18D | 14 | 14 |
| Place and route time | 169 s | 109 s |

    Info: Max frequency for clock 'clk': 94.90 MHz (PASS at 80.00 MHz)
    Info: 3.36 ns logic, 7.18 ns routing

## Targets not met

The bank misses its area targets: 9,252 COMB against at most 5,000, 5,379
FF against about 4,000, and 10 DP16KD against 6 to 8. The FF count fell by
23%, the COMB count by 8%. Most of what remains is carry chains of the
first pass, 37 to 39 bits wide after the kernel multipliers, which the
exact single rounding of the specification requires. The ten DP16KD are the
two 48-bit bin copies (2 each), the four IFFT output histories (1 each) and
the tap ROM (2). The wrapper change described in the analysis record
(`no_rw_check` in `mem_sdp`) would remove about 290 LUT4 and 540 FF of
read-during-write logic from the six block RAM instances of this bank.

Not checked: other seeds and the in-context result.
