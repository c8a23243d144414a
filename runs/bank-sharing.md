# Shared sequencing in the filter banks

The four analysis banks and the four synthesis banks each became one group
with one sequencer and four data lanes (`analysis_bank` and
`synthesis_bank` with `BANKS = 4`, `doc/spec.rst`, section Bank groups).
You repeat the out-of-context runs with `make ooc-banks`, or one group and
seed with `make ooc-analysis-group OOC_SEED=2`. The figures before are
those of one bank at commit ea8da54, run with the same `scripts/ooc.sh`
at 80 MHz, and four times them for the group.

## Cause

Each bank carried its own input and bin ping-pong control, filter and bin
sweeps, hop facts, four FFT frame counters with their delayed phase bits,
kernel indices, twiddle index and operand tables with the quarter-turn
logic after rounding, and a pointer per delay line. The four banks of a
kind take the same qualifier and run marker, so all of this was the same
four times, and yosys does not merge counters that feed back on
themselves. Each bank also had its own 64 x 72 tap ROM in two DP16KD.

## Changes

The sequencer, the tap ROM and the FFT control exist once per group. The
FFT modules take a lane count, so the butterflies, kernel multipliers and
twiddle multipliers share their control and their delay-line pointer.
The twiddle table of each FFT path now holds both parts of the twiddle
for every frame phase, with the quarter turn already applied, in one
DP16KD. The product with the turned twiddle equals the turned and
rounded product bit for bit, because rounding half up of a negated value
was what the turn logic computed. The inverse stage B lines keep 36 of
their 42 bits in a DP16KD each and 6 in LUT RAM.

Two paths were then moved out of the way. The bin 0 select of the
analysis separation drove 160 multiplexer inputs through three LUT levels
(94.1 MHz); it is now a register. In the synthesis group the shared
twiddle operands and the product registers sat far from the multipliers
of four lanes (84.1 MHz, 7.9 ns of routing):

    Info:   clk-to-q  0.46  0.46 Source ifft.twiddle_upper.dmc1_TRELLIS_FF_Q_10.Q
    Info:    routing  4.23  4.69 Net ifft.twiddle_upper.dmc1[10] (34,33) -> (105,34)
    Info:      logic  3.50  8.19 Source ifft.twiddle_upper.lane[2].a1_MULT18X18D_B9.P2
    Info:    routing  3.71  11.90 Net ifft.twiddle_upper.lane[2].a1_MULT18X18D_B9_P9[2] (105,34) -> (43,33)

The inverse first-pass clip now feeds the twiddle input registers
directly, and the twiddle products are registered twice, so the stage
latency is unchanged. The group then reaches 95.2 MHz on seed 1.

## Result

Out of context, 80 MHz, `TRELLIS_COMB` as packed and routed fmax:

| Unit | Seeds | Before, one bank | Before, four banks | After, group |
|---|---|---|---|---|
| Analysis, logic cells | 1 to 3 | 4,777 | 19,108 | 16,600 |
| Analysis, flip-flops | 1 to 3 | 3,620 | 14,480 | 12,966 |
| Analysis, DP16KD | | 7 | 28 | 24 |
| Analysis, MULT18X18D | | 16 | 64 | 64 |
| Analysis, fmax | 1 / 2 / 3 | 103.9 / 104.9 / 106.8 MHz | | 109.2 / 105.8 / 98.4 MHz |
| Synthesis, logic cells | 1 to 3 | 5,675 | 22,700 | 19,615 |
| Synthesis, flip-flops | 1 to 3 | 4,242 | 16,968 | 15,711 |
| Synthesis, DP16KD | | 10 | 40 | 44 |
| Synthesis, MULT18X18D | | 16 | 64 | 64 |
| Synthesis, fmax | 1 / 2 / 3 | 93.9 / 94.4 / 99.7 MHz | | 95.2 / 94.0 / 98.1 MHz |

The eight banks take 5,593 fewer logic cells out of context. The whole
design (`make synth pack`, commit ea8da54 against the final commit of
this change):

| Item | Before | After |
|---|---|---|
| Logic cells (`TRELLIS_COMB`, pack) | 70,816 (84.7%) | 65,147 (77.9%) |
| LUT4 / CCU2C (yosys) | 34,908 / 14,476 | 30,661 / 14,215 |
| TRELLIS_FF | 61,429 | 58,961 |
| TRELLIS_DPR16X4 | 1,131 | 981 |
| DP16KD | 202 | 202 |
| MULT18X18D | 152 | 152 |

The tap ROMs free 12 DP16KD, the twiddle tables take 4 and the stage B
lines 8, so 4 remain for the capture FIFO (206 of 208 with it).

The analysis figures are those of the final commit, with the registered
markers described under Full size. Before the markers, at commit 2986428,
the analysis group took 16,594 cells and reached 105.5, 92.4 and 104.3 MHz,
and seed 2 ended on the shared twiddle operand into a lane's multiplier.
The worst paths of the final groups, out of context:

    analysis seed 1, 109.17 MHz: filter[2] product -> tap-pair sum and rounding
    analysis seed 2, 105.81 MHz: filter[0] product -> tap-pair sum and rounding
    analysis seed 3, 98.37 MHz: FFT phase counter -> kernel_upper rotation select into lane[3]
    synthesis seed 1, 95.16 MHz: kernel_lower base2 -> kernel_upper combine of four lanes
    synthesis seed 2, 94.03 MHz: stage F -> second-pass 11585 multiplier -> product register
    synthesis seed 3, 98.05 MHz: kernel_upper lane[0] 63 x term -> 6270 x sum and rounding

## Checks

`make test-banks` drives the four lanes with different samples, bins and
shifts and compares every bank with the reference and the model (45 of
45 checks per kind), including the latency of every hop at the group
outputs (154 edges from a hop's last sample to its bin 0, 155 from bin 63
to the first synthesis sample). A group delayed by one cycle in front
failed the latency check in all five cases with every value matching.
The outputs and output times of bank 0 were also compared, outside the
repository, with the banks of commit ea8da54 on the ten unit cases and
were equal. `make test-top` (21 core-level and 10 top-level checks) and
`make test-core` (3 of 3) match the model. `make test-banks-lockstep`
alters the flagger tags of channel 5 in a copy of `station_core` and
requires the core-level bench to stop on the lockstep check.

## Tried and not kept

Per-lane copies of the shared twiddle operands and, in a second step, of
the filter taps were tried, with `(* keep *)` on the copies, because
yosys merges registers with the same input. Seed 2 of the analysis group
went from 92.4 MHz to 110.2 and 100.5 MHz with the twiddle copies (two
netlists that differed by five LUTs) and to 84.1 MHz with the tap copies
too, where the worst path became a lane's own twiddle
input register, multiplier and product register placed 70 columns apart.
Seed 1 of the synthesis group went from 95.2 to 84.7 MHz (shared taps into
the filter multipliers) and then to 94.8 MHz. The result followed the
placement of the multipliers more than the copies, and the copies cost
about 650 flip-flops per group, so they were not kept.

## Full size

`make pnr PNR_SEEDS="1 4"` on the netlist of commit 6d97d97 (the groups
without the registered markers below) routed both seeds, in 4,015 s and
2,610 s, with no hold violation reported:

| Clock | Target | Attempt 8, seed 1 / 4 | This netlist, seed 1 / 4 |
|---|---|---|---|
| core_clk | 60 MHz | 50.1 / 60.9 | 50.1 / 50.3 |
| lane_left | 135 MHz | 124.7 / 133.1 | 117.6 / 114.3 |
| lane_right | 135 MHz | 94.6 / 111.6 | 108.9 / 106.5 |
| host_clk | 125 MHz | 72.0 / 86.2 | 68.4 / 85.4 |

On both seeds the worst core path now starts at the bin tags of the
analysis group and crosses the device into the flagger, where the bin 0
marker was decoded again from the bin number:

    Info:   clk-to-q  0.46  0.46 Source u_core.analysis.bin_tag_TRELLIS_FF_Q_28.Q
    Info:    routing  7.14  7.60 Net u_core.bin_number[11] (15,85) -> (48,5)
    ...
    Info: 2.33 ns logic, 17.56 ns routing

The group therefore decides its hop and run markers a stage early and
gives every tag from a register, with the same values and latency. That
change was synthesized and packed but not placed and routed.

## Not checked

The routed core fmax after the registered markers is not known. The
shared twiddle operands and taps still fan out to four lanes, and the
forward engine has no clip register whose cycle could be traded for a
second product register.
