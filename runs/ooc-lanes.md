# Out-of-context run: lane logic

The lane logic of one ADC side (`lane_logic`: gearbox, training, time base and the lane side of the speed bridge with its 24 DP16KD) was placed and routed out of context at the 180 MHz target on seed 1. It still misses the target. The best figure is that of the current netlist, 168.4 MHz (run 15), 11.6 MHz short.

Command:

    scripts/ooc.sh lane_logic 180 build/shell/ooc rtl/wrap/ecp5/mem_sdp.sv rtl/wrap/ecp5/mem_dp2.sv \
      rtl/shell/sync_level.sv rtl/shell/lane_gearbox.sv rtl/shell/lane_train.sv rtl/shell/time_base.sv \
      rtl/shell/bridge_write.sv rtl/shell/lane_logic.sv

| Run | Change | fmax lane_clk | TRELLIS_COMB | TRELLIS_FF | Worst path after the change |
|---|---|---|---|---|---|
| 1 | first version | 132.4 MHz | 3,288 | 1,874 | lock flag into the write enables of all 24 block RAMs |
| 2 | registered window writes, registered sample-zero match | 151.9 MHz | 3,292 | 1,984 | training step compare into the DELAYF moves |
| 3 | bridge ownership rules, step compare a cycle ahead | 144.9 MHz | 3,316 | 2,064 | PPS edge search into the latch and `moved` counter |
| 4 | PPS edge found in one clock, latched in the next | 148.0 MHz | 3,314 | 2,119 | training state machine, counter compare into the state muxes |
| 5 | deadline passed through the pulse pipeline | 156.5 MHz | 3,323 | 2,121 | acceptance state machine, sum into the state muxes |
| 6 | one operand per state, reacquisition margin `I >> 10` added | 141.9 MHz | 3,550 | 2,236 | negated bound and compare in series |
| 7 | bounds negated ahead of the compares | 127.1 MHz | 3,554 | 2,387 | 48-bit compare into the state muxes |
| 8 | compares outside the state machine | 140.9 MHz | 3,554 | 2,387 | 48-bit difference through two carry chains into one flag |
| 9 | compares on the low 22 bits, sign extension checked apart | 152.6 MHz | 3,461 | 2,328 | bridge settle counter through the half choice into the write enables |
| 10 | settle level and a lock copy registered for the write gate | 145.3 MHz | 3,663 | 2,330 | two 24-bit margin compares combined into one flag |
| 11 | every compare in a flag of its own | 147.1 MHz | 3,454 | 2,333 | reacquisition flags through four LUT levels into the state registers |
| 12 | acceptance and reacquisition decided in a state of their own | 156.4 MHz | 3,668 | 2,335 | training scan, run-length sum and compare into the state registers |
| 13 | run-length compare kept in a flag | 160.2 MHz | 3,669 | 2,336 | FCO delay plus trim and clamp into the lane targets |
| 14 | trim added in one clock and clamped in the next | 155.3 MHz | 3,646 | 2,480 | delay-line write pointer plus one into the LUT RAM read |
| 15 | delay-line read pointer in its own register | 168.4 MHz | 3,660 | 2,485 | 22-bit window compare from the acceptance difference into its flag |

Every worst path is routing-bound. In run 10 it has 3.2 ns of logic and 3.7 ns of routing, of which 1.5 ns is the first hop out of the source flop and 0.7 ns the break in the carry chain. The seed-1 placement moves the result by 10 to 15 MHz between netlists of the same depth (runs 6 to 8, and 9 against 10), so a single run does not rank two small changes.

The training step compare (the worst path of run 2) now compares each target with the next step one cycle early. The PPS acceptance state machine decides once a second, so its sums take one operand per state and its compares run every clock into flags that a state reads one state after writing their operands. Every bound is below 2^21 samples (2^23 for the interval margin), so the compares use the low 22 or 24 bits and the upper bits are checked apart for a plain sign extension. The time-base testbench runs the same cases on every version.

In run 11 the worst path carried the three reacquisition flags through four LUT levels into the state registers, with 1.3 ns of logic and 5.5 ns of routing, so run 12 registers each decision as one flag in a state of its own. Runs 13 to 15 then took the worst path of the run before, each a single adder or compare in front of a wide fan-out: the run-length compare of the training scan, the trim clamp and the delay-line read address. Each of these values changes rarely or is known a clock early, so it now comes from a register. In run 15 the worst path is the 22-bit window compare itself, 3.0 ns of logic (one carry chain) and 2.9 ns of routing, so the compares now limit the clock. The next steps are to split each compare into two 11-bit halves over two clocks, which the once-a-second state machine allows, to encode the acceptance and training state machines one-hot, and to run more seeds, since one seed moves the result by 10 to 15 MHz.

Not checked: other seeds, and the whole-design place and route with the real core, which does not fit (the synthesized design needs 52,659 LUT4 and 21,545 CCU2C, against 83,640 LUTs, and 77,934 flip-flops). The core-side read port of the block RAMs was timed at the same 180 MHz, which is stricter than its 60 MHz clock.

Later figures of this unit, after the area pass, are in
`runs/area-pass.md`.

## Runs 16 to 18: offset table and registered time base inputs

`make ooc-lanes` (seed 1, 180 MHz) on commit ea8da54 gave 166.5 MHz. Its
worst path was the once-per-arming placement arithmetic of the time base:
the biased index through the multiply by 43 (three adders) and the
subtract of 9 into the offset register, 2.47 ns of logic and 3.53 ns of
routing.

```
Info:   clk-to-q  0.46  0.46 Source u_time_base.biased_held_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.01 Source u_time_base.offset_held_TRELLIS_FF_Q_1.DI
ERROR: Max frequency for clock 'lane_clk': 166.47 MHz (FAIL at 180.00 MHz)
```

The offset now comes from a table of its 64 constant values, which
synthesis builds as a few levels of LUTs with no carry chain. At full size
the worst lane paths ran from the gearbox outputs and the training lock,
through the lock gate, into the time base (`runs/pnr-full.md`, attempts 7
and 8). The lane logic now registers the gated pair valid, the gated arm
level, the PPS bits and the samples once before the time base. All of them
are delayed by the same lane clock, so the windows, counts and positions
are unchanged and reach the bridge one lane clock later on both sides. The
time-base, lane and top-level benches pass unchanged.

| Run | Change | fmax lane_clk | TRELLIS_COMB | TRELLIS_FF | Worst path after the change |
|---|---|---|---|---|---|
| 15a | commit ea8da54, as found | 166.5 MHz | 2,433 | 2,453 | biased index through the multiply by 43 into the offset |
| 16 | offset selected by a loop of 64 compares | 176.6 MHz | 2,460 | 2,453 | (not examined) |
| 17 | time base inputs registered | 183.3 MHz | 2,460 | 2,557 | training timer through the run-length compare into its enables |
| 18 | offset from a constant array instead of the loop | 195.9 MHz | 2,413 | 2,557 | (not examined) |

Run 18 is commit 8a1ce80 and meets 180 MHz on seed 1. The loop of run 16
made yosys-abc abort in its `&mfs` pass (`Lit >= 0`) when the whole design
was synthesized, which `syn/synth.sh` now stops on, so the table became a
constant array indexed by the biased value. In run 17 the worst path was in
the training scan, 1.50 ns of logic and 3.96 ns of routing over five LUT
levels. Other seeds were not run.

## Where the lane logic spends its cells

A hierarchical synthesis of `lane_logic` (run 15a sources, `read_slang
--keep-hierarchy`, `synth_ecp5 -noflatten`, the options of
`scripts/ooc.sh`) splits the cells as follows. Logic cells count LUT4 plus
two per CCU2C. nextpnr adds about 390 cells for the 56 LUT RAM blocks and
for flip-flops without a LUT of their own, which brings the total to 2,433.

| Unit | LUT4 | CCU2C | Logic cells | FF | LUT RAM |
|---|---|---|---|---|---|
| Time base | 481 | 367 | 1,215 | 1,378 | 56 |
| Training | 272 | 120 | 512 | 437 | 0 |
| Gearbox | 240 | 0 | 240 | 348 | 0 |
| Bridge writer | 34 | 19 | 72 | 303 | 0 |
| Top of `lane_logic` | 5 | 0 | 5 | 2 | 0 |
| Total | 1,032 | 506 | 2,044 | 2,468 | 56 |

Most of the time base is the PPS acceptance of `doc/spec.rst`: the 48-bit
expected count, window floor and deadline, the window, spacing and interval
compares, and the five 32-bit status counters (missing, ignored,
reacquired, alarms, moved), about 860 logic cells by the difference
between the two sides below. Every one of
them is a register-map function of the left side. The right side's copy is
built from the same source, but `station_top` reads only the left side's
latch, interval and counters, so synthesis removes the right side's
acceptance logic. In the whole-design netlist of commit ea8da54 the left
lane logic packs into 2,345 logic cells and the right into 1,481, 3,826 for
both sides against the estimate of 3,600. The out-of-context figure of
about 2,400 holds for the left side only.

No logic was taken out. The remaining items that could go are small and
each trades a function or a timing margin: the 8-bit pair index in the
delay line could be counted again at its output (about 8 cells), the
acceptance sums could share one 48-bit adder (about 20 cells net of its
operand multiplexers, with a longer path) and the two trim registers of
the training (256 flip-flops, no logic cells) repeat the latency of a sum
that is no longer built.

## With the PPS edge table

On commit 856dc95 `make ooc-lanes` reaches 181.2 MHz on seed 1 with 2,419
logic cells, 2,872 flip-flops and 56 LUT RAM write cells. Its worst path
ends at the clock enable of the training's delay direction, 1.50 ns of
logic and 4.02 ns of routing. The right side's lane logic (`lane_logic`
with LEFT set to 0, `make ooc-lanes-right`) reaches
181.9 MHz with 2,532 logic cells and 2,931 flip-flops, its reader of the
edge table included (`runs/edge-moved.md`).
