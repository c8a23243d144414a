# Out-of-context run: synthesis bank

The synthesis bank of one antenna (`synthesis_bank`, with the inverse
`fft_engine`) was placed and routed alone on the LFE5U-85F, speed grade 7, at
80 MHz with seed 1:

    scripts/ooc.sh synthesis_bank 80 build/banks/ooc-synthesis \
      rtl/core/station_pkg.sv rtl/core/station_coeffs_pkg.sv \
      rtl/wrap/generic/mem_sdp.sv rtl/core/fft_delay.sv rtl/core/fft_butterfly.sv \
      rtl/core/fft_k16_multiplier.sv rtl/core/fft_twiddle.sv rtl/core/fft_engine.sv \
      rtl/core/synthesis_bank.sv

`make ooc-banks` runs the same command. As for the analysis bank, the
coefficient package was a stand-in in the final format, and the run must be
repeated with the generated package.

## Result

| Item | First run | Final run |
|---|---|---|
| Fmax, clk | 80.15 MHz | 98.98 MHz |
| Worst path | 12.47 ns, bin copy DP16KD output through the restore shift | 10.10 ns, bin counter through the group shift select and restore shift |
| TRELLIS_COMB | 10,014 | 10,033 |
| LUT4 / CCU2C (yosys) | 4,514 / 2,047 | 4,533 / 2,047 |
| TRELLIS_FF | 6,893 | 6,997 |
| TRELLIS_RAMW (DPR16X4) | 122 | 122 |
| DP16KD | 10 | 10 |
| MULT18X18D | 14 | 14 |
| Place and route time | 204 s | 169 s |

    Info: Max frequency for clock 'clk': 98.98 MHz (PASS at 80.00 MHz)
    Info: 3.81 ns logic, 6.29 ns routing

## Cause and fix

The first run passed by 0.15 MHz. Its worst path ran from a DP16KD without an
output register (4.85 ns clock-to-output) through the 2^(7 - r) shift and the
sign change. A register was added behind both bin copies. The worst path
is now the per-group shift select and the restore shift in one cycle, which
is routing-dominated (6.29 of 10.10 ns). Registering the selected shift
separately would move the synthesis bank near the analysis bank's figure
and is the next step for 180 MHz silicon.

## Budget

Each antenna uses 14 MULT18X18D as planned (8 overlap-add filter, 6
twiddle), with no other DSP primitive and no cascade.

| Resource | Estimate | Result |
|---|---|---|
| LUTs (TRELLIS_COMB) | about 3,600 | 10,033 |
| DP16KD | about 6 | 10 |

The inverse first pass is wider than the forward one (20-bit input, 39 bits
before its rounding), so its kernel multipliers and butterflies cost more
than in the analysis bank. The ten DP16KD are the two bin copies for the
Zs[p] and Zs[p + 64] reads (2 each, 48 bits wide), the four IFFT output
histories of 512 x 36 (1 each, eight hops deep so that the hop being written
never meets the oldest one read) and the tap ROM (2).

Not checked: other seeds, the generated coefficient package, and the
in-context result.
