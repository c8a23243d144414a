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
