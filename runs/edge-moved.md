# Edge moved from the relation of the two sides

The time base compared each side's PPS edge bit with that side's own
arming bit, and PPS_FLAGS bit 1 was set when either side's count moved.
The specification (Time base, Phase alarm) compares `(right bit - left
bit) mod 3` with its value at arming. A PPS one bit later or earlier on
both pins, which leaves that relation and so the right side's sample
zero unchanged, therefore set edge moved. With an ADC clock that is not
locked to the PPS the edge falls in another bit from one second to the
next, so the flag would be set at nearly every PPS.

The mend (commit 6a359bc) gives the right time base the left side's
latest edge bit through a two-flop synchronizer (`u_left_edge` in
`rtl/top/station_top.sv`). It registers the right bit that keeps the
arming relation, `(left bit + relation at arming) mod 3`, and compares
its own bit with it at every accepted edge after arming, while the
synchronized left decision of the arming holds. The left side no longer
counts, and the flag follows the right side's count alone. A Verilator
check stops a run in which the left bit changed within three right
clocks of its compare.

## Tests

Both were written from the specification by an agent that did not write
the mend, and run on 2026-12-24 on the RTL of commit 0bb7034 (the four RTL
files checked out from it, the bench's new port connection removed) and
on the merged branch.

| Test | Case | 0bb7034 | After the mend |
|---|---|---|---|
| `make test-shell-time-base`, `+case=moved` | both time bases armed on one PPS in bit 1, then the pins unmoved, both a bit later, both earlier, and each pin alone both ways | 19 passed, 4 failed: `right side counts 1 moved edges, 0 expected` (both alike) and `0 moved edges, 1 expected` (left alone) | 23 passed |
| `make test-recovery`, S12 `moved-later` | armed with PPS_SKEW from the trained delays, then unmoved, both a bit later, right alone later | `PPS +1 bit on the left pin and +1 on the right: PPS_FLAGS 0xa, 0x8 expected` | passed, 35 s |
| `make test-recovery`, S12 `moved-earlier` | unmoved, both a bit earlier, left alone later | the same with -1 | passed, 37 s |
| `make sim-recovery-full`, S12 `moved-all` | all eight moves | not run | passed alone, 40 s |

`make test-recovery` passed with 13 cases in 455 s at two jobs, and
`make test-rearm` and `make test-shell` passed. The bench sets each PPS
delay equal to its side's trained FCO delay, so the edges sit at the
start of a bit rather than 1.5 bits into the sample, away from a
sampling instant. The PPS_EDGES check of the top-level case is the
existing one, whose `--break pps-edges` switch was not run here.

## What the mend leaves

- A pulse seen on the right pin but missed on the left is compared with
  the left side's previous edge bit. No case covers it.
- The crossing rests on the left bit changing at least three right clocks
  before its compare, about 20 clocks in practice. Only the Verilator
  check guards it.

## Pairing each right edge with the left edge of its pulse

The mend above compared a right edge when its delayed pair left the
32-clock line, against the left side's latest edge bit. A second rising
edge within about 30 lane clocks replaced that bit first, so the first
edge was compared with the second edge's left bit. A 20 ns pulse followed
102 ns later by a PPS one bit later on both pins set edge moved, and with
the second edge 209 to 230 ns after the first the crossing's Verilator
check stopped the simulation. A glitch on the right pin alone was compared
with the previous left bit for the same reason.

The second mend (commits 7caaa63 and 856dc95) adds an edge table between
the sides (`rtl/shell/pps_edge_table.sv`, 64 entries in two 32-entry
`mem_dp2` banks). From the arming edge on, the left side writes the first
rising edge of every pair of its sample count into it, with the samples
paired as its delayed line pairs them. The right side keeps the offset of
its arming edge from the left one in bits of the count. For each delayed
edge it reads the two entries around the place that offset gives and takes
the nearest left edge within three bits. An offset of 1 or 2 bits from the
arming one is a moved edge, 3 bits is the same relation, and a right edge
with no left edge there is not compared. The `ref_edge` port and its
synchronizer are gone.

An entry is read 26 to 40 right clocks after its write in the time base
bench with the right frames -24 to +24 bits late and PPS_SKEW to match,
and 34 to 35 clocks in the S12 top-level cases. Both figures come from a
count added to the table's check for the measurement and not committed.
The entry is written again 64 clocks later. A Verilator check in the
table stops a run that reads an entry within 4 or more than 56 right
clocks of its write, and `make test-shell-table-check` shows it stopping a
bench whose writes land half the table away ("entry 56 read 81 clocks
after its write").

The first version took three times the offset through a MULT18X18D, the
worst path of the right lane logic out of context. Commit 856dc95 uses a
shift and add, splits the window start over two clocks and judges the two
entries a clock before the choice.

| Out of context, seed 1, 180 MHz target | lane_clk |
|---|---|
| right lane logic (`lane_logic`, LEFT = 0), first version | 137.2 MHz |
| right lane logic, no multiplier | 171.1 MHz |
| right lane logic, commit 856dc95 | 181.9 MHz |
| left lane logic, commit 856dc95 (`make ooc-lanes`) | 181.2 MHz |

The right lane logic was run through `scripts/ooc.sh` with a wrapper that
sets LEFT to 0. The wrapper was first kept outside the tree; it is now
`syn/ooc/lane_logic_right.sv`, run by `make ooc-lanes-right`, which gave
181.9 MHz again on the same commit's RTL.

## Tests of the pairing

The cases were written from the specification by an agent that did not
write the mend. The "before" column is the RTL of commit 51323e1.

| Test | Case | 51323e1 | 856dc95 |
|---|---|---|---|
| `make test-recovery`, S13 `close-edges` | pulse pairs 100, 102 and 218.5 ns apart, then single moves on each pin and both, then a 20 ns glitch on each pin ahead of a PPS | `pulse pair 101.9 ns apart, second edge in bit 2 of its sample: PPS_FLAGS 0xa, 0x8 expected`, the same at 218.5 ns and for the right-pin glitch | passed, 35 s |
| `make sim-recovery-full RECOVERY_ONLY=S13` | the CI case, a sweep of 36 spacings from 35 to 300 ns, glitches before any pair, ADC1 frames a bit late and early | 5 of 5 failed. The sweep gave 0xA from 35.2 to 207.4 ns and stopped on the crossing check at 209.3 ns | 5 passed, 96 s at three jobs |
| `make test-shell-time-base`, `+case=close` | the pair at 102 and 218 ns, then a right-only and a left-only glitch | `pulse pair 102 ns apart, second edge a bit later: right side counts 1 moved edges, 0 expected`, then the crossing check's stop | 20 passed |
| `make test-recovery`, S12 | moves alike, right alone, left alone | passed | passed |
| `make test-shell-time-base`, `+case=moved` | the same in the time base bench | 23 passed | 23 passed |

In a `.ci/run` of commit 856dc95 in a clean clone (three make jobs beside
twelve nextpnr runs, 40 minutes), `make test-recovery` passed with 14
cases in 638 s and `make test-shell` passed.
A sweep of 12 spacings from 3 to 60 samples, with the second edge a bit
earlier, unmoved or a bit later and a right-only move after each pair, over
right frames from -24 to +24 bits late, passed in the time base bench with
a temporary case that was not committed.

## What the pairing leaves

- Each side takes the first rising edge of a pair of samples, so a second
  rising edge in the same pair (edges less than about 11 ns apart) is not
  compared.
- A left edge more than three bits from the place the arming offset gives
  is not paired. A pin moved by four or five bits against the other, which
  the rule counts as a change of 1 or 2 mod 3, is therefore not flagged.
- A right edge whose window starts before the left side's arming pair is
  not compared.

`make sim-recovery-full` passed with all 23 cases on commit 856dc95 in
572 s at two jobs, the five S13 cases and S12's eight moves among them.
