# Out-of-context run: rfi_flagger

One channel of the median-power RFI flagger with its pulsed-RFI detector was
synthesized and placed out of context at 80 MHz on the LFE5U-85F, grade 7,
CABGA554, seed 1. You can repeat the run from a checkout with:

    make ooc-flagger

which calls `scripts/ooc.sh rfi_flagger 80 build/flagger/ooc` on the six
flagger sources (the package, `mem_sdp` and the four `rfi_*` modules).
Synthesis and routing take about 40 s, of which nextpnr takes 33 s.

## Result

The unit meets 80 MHz with about 30% margin.

    Info: Max frequency for clock 'clk': 104.74 MHz (PASS at 80.00 MHz)
    Info:               DP16KD:       4/    208     1%
    Info:           MULT18X18D:       3/    156     1%
    Info:           TRELLIS_FF:    1653/  83640     1%
    Info:         TRELLIS_COMB:    1626/  83640     1%
    Info:         TRELLIS_RAMW:      16/  10455     0%

| Resource | Used | Estimate |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 1,626 | about 900 |
| of which LUT4 / CCU2C | 990 / 217 | |
| LUT RAM (DPR16X4, flag counters) | 16 | |
| Flip-flops | 1,653 | |
| DP16KD | 4 | 2 to 3 |
| MULT18X18D | 3 | 2 |
| Fmax | 104.7 MHz | 80 MHz |

The worst path starts at the unregistered output of the one-hop delay RAM
(4.85 ns clock to output), forms the zero decision and runs through the
16-bit saturating increment of the flag counter pair into its write data
register, 9.55 ns in all (6.67 ns logic, 2.88 ns routing).

## Runs

The first placement used shift-add terms for the ratio product and a
parallel frame test. It met timing easily, but its logic was almost three
times the estimate. Three changes brought it down:

- The ratio product `R M` takes the upper 18 median bits through a third
  multiplier and the lower 6 bits through shift-add terms (376 to 138 cells).
- The frame test `den (P_j + P_(j-1)) > 2 num S` and the slow-power update
  run bit-serially, least significant bit first, in under 100 cycles of the
  1,024 that a frame takes (681 to about 340 cells).
- The median step uses one adder with a conditional complement, the
  integration start is a synchronous clear, a reset or clear of the flag
  counters is carried out by the next settled pass instead of a per-word
  bitmap, and the tracker and the integration sums share one memory word.

| Run | Cells | DP16KD | Multipliers | LUT RAM | Fmax |
|---|---|---|---|---|---|
| Parallel arithmetic, shift-add product | 2,629 | 3 | 2 | 40 | 117.5 MHz |
| Multiplier product, bit-serial frame test | 1,913 | 4 | 3 | 16 | 116.2 MHz |
| Shared adders, clear pass | 1,626 | 4 | 3 | 16 | 104.7 MHz |

## Open items

The logic is still about 1.8 times the estimate of 900 cells. What remains
is mostly the exact arithmetic that the specification asks for: the 24-bit
tracker with its variable step shift and clip, the 32-bit integrator, the
33-bit frame accumulator and the 64-to-1 band mask selection. Moving the flag
counters from LUT RAM into a fifth DP16KD would save about 100 cells.

Four DP16KD hold the tracker and integration sums (64 x 56, two blocks), the
one-hop delay (128 x 26) and the completed integration periods for status
reads (64 x 32). The status copy is needed because both read ports of the
working memories are busy on every valid cycle of a full-rate stream.

Only seed 1 was run. Hold timing is not reported out of context.
