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
`TRUNCATE` units. Only the forward general lane takes multipliers, two
per lane, so an analysis bank has 16 and a synthesis bank 14.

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
columns after the baseline are the split first pass with exact products
(one multiplier left in each forward general lane, before the restore
change, seed 1 only), the whole revision with every kernel product from
shift-add terms, and the final form, in which the forward general lane
takes its truncated products by 6270 and 11585 from two multipliers per
lane (review row A5). The synthesis group is the same netlist in the last
two columns.

| Unit | Before | Split, exact | Revised, shift-add | Revised |
|---|---|---|---|---|
| Analysis, logic cells | 16,600 | 15,840 | 15,297 | 14,623 |
| Analysis, flip-flops | 12,966 | 13,311 | 13,093 | 12,591 |
| Analysis, DP16KD | 24 | 24 | 24 | 24 |
| Analysis, MULT18X18D | 64 | 60 | 56 | 64 |
| Analysis, fmax seed 1 / 2 / 3 (MHz) | 109.2 / 105.8 / 98.4 | 106.6 | 95.9 / 101.8 / 89.3 | 92.7 / 91.8 / 92.4 |
| Synthesis, logic cells | 19,615 | 17,678 | 17,112 | 17,112 |
| Synthesis, flip-flops | 15,711 | 15,168 | 14,632 | 14,632 |
| Synthesis, DP16KD | 44 | 44 | 44 | 44 |
| Synthesis, MULT18X18D | 64 | 56 | 56 | 56 |
| Synthesis, fmax seed 1 / 2 / 3 (MHz) | 95.2 / 94.0 / 98.1 | 92.6 | 99.3 / 104.3 / 92.5 | 99.3 / 104.3 / 92.5 |

The two groups, which hold all eight banks of the design, take 4,480
fewer logic cells and 8 fewer multipliers (120 against 128). Every seed
meets 80 MHz. The analysis group is slower on every seed and the
synthesis group faster on two, and the spread between seeds is about as
large as either change. The final analysis group has 375 fewer
flip-flops, although the first operand of stage D waits in 336 of them.
The synthesis group saves 1,079 on its narrower first-pass words.

The worst paths of the final analysis group are the shared operands of
the group, as in `runs/bank-sharing.md`:

    analysis seed 1, 92.70 MHz: shared twiddle sum cpd1 -> lane[1] twiddle multiplier -> product register
    Info:    routing  3.35  3.81 Net fft.twiddle_upper.cpd1[0] (79,57) -> (18,58)
    Info:    routing  3.48  10.79 Net fft.twiddle_upper.lane[1].b1_MULT18X18D_B9_P9[27] (18,58) -> (79,57)
    analysis seed 2, 91.78 MHz: shared constant select of the stage E kernel -> lane[3] operand adder
    Info:    routing  2.63  3.09 Net fft.stage_e.kernel.truncated_blocks.constant1[0] (58,35) -> (79,13)
    analysis seed 3, 92.39 MHz: the same select -> lane[1] operand adder
    Info:    routing  2.56  3.02 Net fft.stage_e.kernel.truncated_blocks.constant1[0] (82,45) -> (110,57)

The synthesis group ends on the stage B block RAM read on seeds 1 and 2:

    synthesis seed 1, 99.32 MHz: stage B DP16KD read -> stage B adder
    Info:   clk-to-q  4.85  4.85 Source ifft.stage_b.lines.ram.lane[0].block.line.free.store.0.0.DOA3
    Info: 6.12 ns logic, 3.95 ns routing

Synthesis seed 3 (92.47 MHz) ends in the new stage D. The commutator
select and the W8 index are decoded from the phase counter and steer the
second operand of four lanes into the input adders of the truncated W8
unit in the same cycle:

    Info:   clk-to-q  0.46  0.46 Source start_4_TRELLIS_FF_DI_Q_LUT4_C_1_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:    routing  2.47  6.79 Net ifft.phase_e_TRELLIS_FF_Q_15_DI[1] (56,28) -> (85,38)
    Info:      setup  0.00  10.81 Source ifft.stage_d.kernel.truncated.lane[1].b1_TRELLIS_FF_Q.DI
    Info: 2.63 ns logic, 8.19 ns routing

A select registered from the phase a cycle earlier takes it out, but was
not kept (see below).

The whole design (`make pack`) against commit ae60b2d, the start of this
change, whose figures are those of `runs/bank-products.md`:

| Item | ae60b2d | Revised banks |
|---|---|---|
| Logic cells (`TRELLIS_COMB`, pack) | 67,533 | 63,127 (75.5 %) |
| LUT4 / CCU2C (yosys) | 32,538 / 14,389 | 29,604 / 13,773 |
| TRELLIS_FF (yosys) | 61,552 | 60,180 |
| MULT18X18D / DP16KD | 152 / 206 | 144 / 206 |

The design is 4,406 cells smaller and still 7,367 cells above the
two-thirds fill (55,760) at which the requirements ask for closure.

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
| `make test-banks` | engine 56 and 48 frame checks, analysis 45 of 45, synthesis 55 of 55, 64 and 56 MULT18X18D |
| `make test-banks-products` | 20 of 20 product units match |
| `make test-banks-revision-planted` | stage E index fault and exact products each fail 36 of 56 frame checks |
| `make test-top` | core bench 21 passed, top bench 15 passed |
| `make pack` | passed, 122 pins placed |
| `tb/top/run_recovery.py --jobs 2` | 7 passed |
| `tb/top/run_resets.py --jobs 2` | 7 passed, the 4 listed known failures unchanged |
| `make test-docs` | 22 passed |

The inverse engine was also driven, outside the repository, with the `Zs`
of the A1 and A4 vectors of the design review on every lane. All 64
output pairs of every frame matched the reference and the model.

## Tried and not kept

The stage D select and index were taken from a phase counter one cycle
ahead and a register, which left the banks bit-exact with the same
latency and cost 30 logic cells in the synthesis group and one in the
analysis group. The worst paths then moved to the shared twiddle
operands (synthesis seed 1, 6.40 ns of routing to one lane's multiplier)
and to the stage E kernel operands (analysis seed 1):

| Group | Seed 1 / 2 / 3 without | Seed 1 / 2 / 3 with the registered select |
|---|---|---|
| Analysis | 92.7 / 91.8 / 92.4 MHz | 85.5 / 92.4 / 87.7 MHz |
| Synthesis | 99.3 / 104.3 / 92.5 MHz | 86.1 / 103.2 / 104.5 MHz |

The result followed the placement of the multipliers more than the
change, so it was not kept.

## Not checked

The whole design was packed but not placed or routed with the revised
banks, so the routed core clock is not known. No committed bank test
drives the A1 or A4 vector. The round-trip measurements of
`runs/bank-arithmetic.md` were not repeated. The only
later change to `Revision()` is the removed clip of `E`, which cannot fire
on their tones and noise, because `E` stays below 92,680 while `Y` is in
range.

## A copy of the taps per bank

Seed 6 of attempt 11 (`runs/pnr-full.md`) routed its worst core path from
the synthesis group's one tap register, at column 14, row 68, to a
multiplier at column 96, row 10 (10.28 ns), and on from the product to its
adder (7.51 ns). The tap register drove the multipliers of all four banks,
which the placer spreads over the device's multiplier rows. Each bank now
registers its own copy of the tap ROM word in the stage where the shared
register was, so the latency is unchanged, and the copies carry a keep
attribute, without which yosys merges them back into one. `make test-banks`
and `make test-banks-vectors` (68 of 68) pass.

Out of context at 80 MHz (`make ooc-analysis-group` and
`make ooc-synthesis-group`):

| Group, seed | Shared register | A copy per bank |
|---|---|---|
| Analysis, seed 1 | 93.62 MHz, 12,591 FF | 85.93 MHz, 12,807 FF |
| Analysis, seed 2 | 91.78 MHz | 92.60 MHz |
| Analysis, seed 3 | 92.39 MHz | 86.83 MHz |
| Synthesis, seed 1 | 93.50 MHz, 14,632 FF, 17,045 COMB | 93.08 MHz, 14,848 FF, 17,076 COMB |

Out of context the group is compact and the copies gain nothing. The
analysis group's worst path with the copies (seed 1) is the stage E
kernel's shared constant register into the lanes' operand adders, as
before the change, and the spread between seeds is as large as the
difference. Whether the copies shorten the routed core path of the whole
design was not measured, since no complete place and route was run with
them.
