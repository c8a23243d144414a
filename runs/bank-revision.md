# Revised bank arithmetic in the RTL

The FFT engines of both bank groups now compute the split first pass of
`doc/spec.rst`, section Revised bank arithmetic, with the truncated kernel
and twiddle products. You repeat the out-of-context runs with
`make ooc-analysis-group OOC_SEED=n` and `make ooc-synthesis-group OOC_SEED=n`
(80 MHz, `scripts/ooc.sh`). The figures before are those of the final
commit of `runs/bank-sharing.md`.

## Cause

Each engine rotated the 128 points of its first pass by `K16[b c]` in two
general kernel lanes, one per FFT path, and each lane took a multiplier in
the analysis. Half of their products were by `K16[0]`. The inverse also
carried 20-bit data into its first pass so that it could divide by `2^5`
in those products, which widened stages A and B and both kernel lanes.

## Changes

Stages D and E now hold their kernel product between the commutator and
the adders (`rtl/core/fft_kernel_butterfly.sv`). After the commutator the
operand that needs a rotation is the second one of every pair, on
whichever lane it arrived, so one product unit per engine and stage
serves it: the W8 lane (`K16[2 c]`) in stage D and the general lane
(`K16[c + 4 d0]`) in stage E. The first operand waits three cycles for the
product. In stage E this is the same distributed line made 11 deep, and
in stage D three registers after the 16-deep line. The kernel index of
each stage is decoded from the phase, with the lower-lane pairs taken
from the phase 8 or 16 cycles back.

The inverse carries `E` and `G` at 19 bits without a clip (review row A4),
takes 15-bit `Zs` and restores the bins with `rnd(s b 2^(7 - r), 5)`. The
sign is applied as an inversion whose one is folded into the rounding
constant. Its stage B lines are 32 bits wide and sit wholly in DP16KD,
two per lane as before. Every kernel and twiddle product uses the
`TRUNCATE` units, so no kernel product takes a multiplier and each bank
has 14.

The first synthesis run, with the split first pass and exact products,
ended on the restore (92.6 MHz): the group number of the high bin, the
selection of its shift, the variable shift and the rounding adder in one
cycle.

    Info:   clk-to-q  0.46  0.46 Source count_2_TRELLIS_FF_Q_4.Q
    Info:                               rtl/core/synthesis_bank.sv:181.17-181.53
    Info:      setup  0.00  10.80 Source restore_pack[1].hv_re_TRELLIS_FF_Q_13.DI
    Info: 3.11 ns logic, 7.69 ns routing

The four shifts of a bin pair are now selected a cycle ahead and
registered beside the buffer outputs.

## Result

Out of context at 80 MHz, `TRELLIS_COMB` as packed and routed fmax. The
middle column is the split first pass with exact products (one multiplier
left in each forward general lane) before the restore change, seed 1 only.

| Unit | Before | Split, exact products | Revised |
|---|---|---|---|
| Analysis, logic cells | 16,600 | 15,840 | 15,297 |
| Analysis, flip-flops | 12,966 | 13,311 | 13,093 |
| Analysis, DP16KD | 24 | 24 | 24 |
| Analysis, MULT18X18D | 64 | 60 | 56 |
| Analysis, fmax seed 1 / 2 / 3 | 109.2 / 105.8 / 98.4 MHz | 106.6 MHz | 95.9 / 101.8 / 89.3 MHz |
| Synthesis, logic cells | 19,615 | 17,678 | 17,112 |
| Synthesis, flip-flops | 15,711 | 15,168 | 14,632 |
| Synthesis, DP16KD | 44 | 44 | 44 |
| Synthesis, MULT18X18D | 64 | 56 | 56 |
| Synthesis, fmax seed 1 / 2 / 3 | 95.2 / 94.0 / 98.1 MHz | 92.6 MHz | 99.3 / 104.3 / 92.5 MHz |

The two groups, which hold all eight banks of the design, take 3,806
fewer logic cells and 16 fewer multipliers. Every seed meets 80 MHz. The
analysis group is slower on seeds 1 and 3 and the synthesis group faster
on every seed, and the spread between seeds is as large as either
change. The analysis group has 127
more flip-flops, because the first operand of stage D waits in 336 of
them, while the synthesis group saves 1,079 on its narrower first-pass
words. The worst paths of five runs lie outside the new first pass:

    analysis seed 1, 95.88 MHz: shared tap register -> filter[3] product_v multiplier
    Info:   clk-to-q  0.46  0.46 Source tap_2[3]_TRELLIS_FF_Q_5.Q
    Info: 3.96 ns logic, 6.47 ns routing
    synthesis seed 1, 99.32 MHz: stage B DP16KD read -> stage B adder
    Info:   clk-to-q  4.85  4.85 Source ifft.stage_b.lines.ram.lane[0].block.line.free.store.0.0.DOA3
    Info: 6.12 ns logic, 3.95 ns routing

    analysis seed 2, 101.79 MHz: filter[1] product -> tap-pair sum and rounding
    analysis seed 3, 89.33 MHz: shared twiddle operand -> lane[3] twiddle multiplier -> product register
    Info:    routing  3.34  3.80 Net fft.twiddle_upper.dmc1[9] (49,57) -> (82,58)
    Info:    routing  3.90  11.19 Net fft.twiddle_upper.lane[3].a1_MULT18X18D_B9_P9[21] (82,58) -> (42,59)
    synthesis seed 2, 104.30 MHz: stage B DP16KD read -> stage B adder

Synthesis seed 3 (92.47 MHz) ends in the new stage D. The commutator
select and the W8 index are decoded from the phase counter and steer the
second operand of four lanes into the input adders of the truncated W8
unit in the same cycle:

    Info:   clk-to-q  0.46  0.46 Source start_4_TRELLIS_FF_DI_Q_LUT4_C_1_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:    routing  2.47  6.79 Net ifft.phase_e_TRELLIS_FF_Q_15_DI[1] (56,28) -> (85,38)
    Info:      setup  0.00  10.81 Source ifft.stage_d.kernel.truncated.lane[1].b1_TRELLIS_FF_Q.DI
    Info: 2.63 ns logic, 8.19 ns routing

A select registered from the phase a cycle earlier would take it out, and
was not tried.

## Latency

The W8 lane takes the three cycles of the replaced kernel stage and the
general lane adds three, so each engine is three core cycles longer. Bin
0 of a hop leaves the analysis group 157 edges after the hop's last
sample (154 before), and the first synthesis sample of a hop 158 edges
after its bin 63 (155 before). The output order is unchanged. Each hop
ring holds four hops and is read when the engine finishes the hop, well
inside the 256 cycles that four hops take at the fastest input, so the
round-trip latency stays 192 samples. The top-level and core-level
benches compare every event with the model at the same sample positions
as before.

## Checks

The model and the test references take the whole revision by default.

| Command | Result |
|---|---|
| `make test-model` | 189 passed |
| `make test-model-revision-planted` | 5 of 5 planted faults caught, the 18-bit clip of `E` among them |
| `make test-banks` | engine 56 and 48 frame checks, analysis 45 of 45, synthesis 55 of 55, 56 MULT18X18D in each group |
| `make test-banks-revision-planted` | stage E index fault and exact products each fail 36 of 56 frame checks |
| `make test-top` | core bench 21 passed, top bench 15 passed |
| `tb/top/run_recovery.py --jobs 2` | 7 passed |
| `tb/top/run_resets.py --jobs 2` | 7 passed, the 4 listed known failures unchanged |
| `make test-docs` | 22 passed |

The inverse engine was also driven, outside the repository, with the `Zs`
of the A1 and A4 vectors of the design review on every lane. All 64
output pairs of every frame matched the reference and the model.

## Not checked

The whole design was not synthesized, packed or routed with the revised
banks, so the complete cell count and the routed core clock are not
known. No committed bank test drives the A1 or A4 vector. The round-trip
measurements of `runs/bank-arithmetic.md` were not repeated. The only
later change to `Revision()` is the removed clip of `E`, which cannot fire
on their tones and noise, because `E` stays below 92,680 while `Y` is in
range.
