# Out-of-context run: analysis bank

The analysis bank of one antenna (`analysis_bank`, with `fft_engine` and its
`fft_*` parts) was placed and routed alone on the LFE5U-85F, speed grade 7, at
80 MHz with seed 1:

    scripts/ooc.sh analysis_bank 80 build/banks/ooc-analysis \
      rtl/core/station_pkg.sv rtl/core/station_coeffs_pkg.sv \
      rtl/wrap/generic/mem_sdp.sv rtl/core/fft_delay.sv rtl/core/fft_butterfly.sv \
      rtl/core/fft_k16_multiplier.sv rtl/core/fft_twiddle.sv rtl/core/fft_engine.sv \
      rtl/core/analysis_bank.sv

`make ooc-banks` runs the same command. The coefficient package was a
stand-in with random 18-bit taps in the final format, because the generated
package was not yet in the tree. Taps only change ROM contents, so the
figures should hold, but the run must be repeated with the real package.

## Result

| Item | First run | Final run |
|---|---|---|
| Fmax, clk | 105.50 MHz | 133.28 MHz |
| Worst path | 9.48 ns, bin bank DP16KD output to separation adder | 7.51 ns, twiddle operand register through MULT18X18D |
| TRELLIS_COMB | 8,193 | 8,182 |
| LUT4 / CCU2C (yosys) | 3,819 / 1,593 | 3,808 / 1,593 |
| TRELLIS_FF | 6,288 | 6,383 |
| TRELLIS_RAMW (DPR16X4) | 91 | 91 |
| DP16KD | 9 | 9 |
| MULT18X18D | 14 | 14 |
| Place and route time | 131 s | 155 s |

    Info: Max frequency for clock 'clk': 133.28 MHz (PASS at 80.00 MHz)
    Info: 3.96 ns logic, 3.55 ns routing

## Cause and fix

In the first run the worst path started at the output of a bin-reorder block
RAM. A DP16KD without its output register has 5.05 ns clock-to-output, and
the bin-0 partner select and the 22-bit separation adder followed in the same
cycle. A register was added behind both reorder banks, which costs one cycle
of latency and 80 flip-flops. The worst path is now the registered
twiddle multiplier, which is what the silicon at 180 MHz will also see.

## Budget

Each antenna uses 14 MULT18X18D as planned (8 filter, 6 twiddle), with no
other DSP primitive and no cascade. It does not meet the LUT and block RAM
estimates:

| Resource | Estimate | Result |
|---|---|---|
| LUTs (TRELLIS_COMB) | about 3,600 | 8,182 |
| DP16KD | about 6 | 9 |

The LUTs go mainly to the adders of the two 16-point kernel multipliers in
the first pass (every constant 15137, 11585, 6270 built from shift-add terms
on both lanes), to the full-precision first pass (31 bits wide before its
rounding) and to the pipeline registers. The nine DP16KD are the input
ping-pong (1), the filter history (2), the 64 x 72 tap ROM (2) and the two
40-bit bin reorder banks (4). Sharing one kernel multiplier between the two
lanes, and the tap ROM in LUTs or a reorder bank that fits 36 bits, are the
candidates for a second pass. Four antennas at these figures need 32,700
LUTs and 36 DP16KD for analysis alone, against 14,400 and 24 in the plan.

Not checked: other seeds, the generated coefficient package, and the
in-context result.
