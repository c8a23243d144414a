# Out-of-context run: rfi_flagger

One channel of the median-power RFI flagger with its pulsed-RFI detector is
synthesized and placed out of context at 80 MHz on the LFE5U-85F, grade 7,
CABGA554, seed 1. You can repeat the run from a checkout with:

    make ooc-flagger

which calls `scripts/ooc.sh rfi_flagger 80 build/flagger/ooc` on the package,
the ECP5 memory wrapper and the four `rfi_*` modules. The run uses
`rtl/wrap/ecp5/mem_sdp.sv`, so that memories land in LUT RAM or block RAM
exactly as in the whole design. Earlier records used the generic wrapper,
which let yosys choose block RAM for the 64-word memories and so hid 88 of the
104 LUT RAM blocks that each channel takes in the whole design. Synthesis and
routing take about 45 s.

## Result

The unit meets 80 MHz, and its logic fell by a third, but it still needs
about twice the 800 logic cells per channel of the target, and 862 flip-flops
against 800.

    Info: Max frequency for clock 'clk': 94.30 MHz (PASS at 80.00 MHz)
    Info:               DP16KD:       4/    208     1%
    Info:           MULT18X18D:       3/    156     1%
    Info:           TRELLIS_FF:     862/  83640     1%
    Info:         TRELLIS_COMB:    1507/  83640     1%
    Info:           TRELLIS_RAMW:      16/  10455     0%

| Run (ECP5 wrapper) | TRELLIS_COMB | FF | LUT RAM blocks | DP16KD | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|
| Before | 2,339 | 1,593 | 104 | 1 | 3 | 105.7 MHz |
| Banked block RAMs, shorter pipeline | 1,562 | 959 | 16 | 4 | 3 | 87.1 MHz |
| Delay read half fixed opposite the write half | 1,531 | 903 | 16 | 4 | 3 | 93.1 MHz |
| Counter write data cleared by synchronous reset | 1,501 | 903 | 16 | 4 | 3 | 86.5 MHz |
| Squares taken from the stage 1 registers | 1,500 | 859 | 16 | 4 | 3 | 83.8 MHz |
| Outlier count one stage later | 1,507 | 862 | 16 | 4 | 3 | 94.3 MHz |
| Target | about 800 | about 800 | counted in cells | about 3 | at most 3 | 80 MHz |

Seeds 2 and 3 of the last version reach 89.56 MHz and 95.99 MHz. The worst
path now runs from the tracker register through the compare, the step and the
tracker adder (10.60 ns, 3.96 ns logic, 6.64 ns routing). Before the last
change it ran from the low part of the ratio product through the ratio test
and the outlier count into the broadband decision (11.94 ns).

## Where the area went

Each module was synthesized alone with `synth_ecp5 -nowidelut` and the ECP5
wrapper, and the figures below are from `yosys stat`. The top row is the
flagger without its three submodules.

| Part | LUT4 before | CCU2C before | LUT RAM before | FF before | LUT4 after | CCU2C after | LUT RAM after | FF after |
|---|---|---|---|---|---|---|---|---|
| Tracker, integration, delay, burst | 612 | 112 | 56 | 1,079 | 496 | 109 | 0 | 475 |
| Flag counters and status | 253 | 18 | 48 | 155 | 125 | 18 | 16 | 122 |
| Pulse detector | 242 | 52 | 0 | 231 | 188 | 64 | 0 | 229 |
| Ratio product | 68 | 35 | 0 | 128 | 72 | 17 | 0 | 36 |
| Total | 1,175 | 217 | 104 | 1,593 | 881 | 208 | 16 | 862 |

Before the change, the 64-word memories went to LUT RAM because the wrapper
maps every memory of up to 64 words there: the tracker and integration words
(64 × 56, 56 blocks), the completed periods (64 × 32, 32 blocks) and the flag
counter pairs (32 × 32, 16 blocks). nextpnr turns each LUT RAM block into about
seven logic cells, so these 104 blocks cost about 730 of the 2,339 cells. Most
of the flip-flops were the eight-stage tag pipeline (43 bits a stage) and the
copies of the median, power and sum carried down it.

After the change, two parts measured alone dominate the tracker: the variable
step `max(M >> s, 1)` takes 115 LUT4 and the 64-to-1 band mask select takes 55.
The rest is the exact arithmetic of the specification, one carry chain each:
the power sum, the tracker compare, step and clip, the 30-bit integration, the
ratio test and the 33-bit frame sum.

## Changes

The tracker, the integration sum and the completed periods now sit in block
RAM. The wrapper sends only memories deeper than 64 words there, so the
tracker and integration memories are used as two banks of 64 words that swap
after every settled hop, and the completed periods alternate between two
banks at every period end. The period banks also mean that a read during the
last hop of a period returns the previous period for every bin, where it used
to return a mix.

The tracker and the integration sum are separate memories, read one cycle
apart at the stage where each is needed. The pipeline is three stages long
instead of eight, and it carries only the bits that a later stage reads. The
squares and their sum take one stage, from the registered bin, so the products
need no registers of their own. The
seeding hop feeds the floor into the tracker path and takes `p` when it lies
above, and its ratio test adds `16 p > R p` for the seeded `max(p, F)`. The
ratio product keeps only `(R M) >> 4`, which the compare needs.

The integration sum is 30 bits wide, because at most 2^15 hops of `p >> 8`
(below 2^15) are added. Status reads return it with two zero bits on top.

The frame power restarts through a synchronous clear one stage ahead of the
first bin of a frame, which needs no multiplexer. The frame test and the slow
update now run in one bit-serial pass of at most 48 cycles instead of two
passes. The frame flag follows the last bin of its frame by 49 cycles.

Yosys adds read-during-write logic to a block RAM whose read and write
addresses it cannot prove different (32 LUT4 and 61 flip-flops for a 128 × 26
memory). The one-hop delay now reads the half opposite to the one being
written, because hop ends are at least 64 cycles apart, and its collision
logic went away. The completed periods have the same structure. The two
tracker memories cannot be arranged that way. With `-no-rw-check` the unit
synthesizes to 840 LUT4 and 744 flip-flops, 41 LUT4 and 118 flip-flops less.

The flag counter write data has no reset of its own, so the start from zero
after a clear maps to the flip-flops' synchronous reset instead of 30 gates.

The outliers of a hop are counted one stage after the ratio test, which took
the count off the longest path. The broadband decision is then ready one cycle
after the burst starts, which is still in time for the zero decision of its
first bin.

The output now leaves the flagger five cycles earlier than before, and the
frame flag one cycle earlier. The flags of a run's last frame still arrive 21
cycles before the next run's first output bin, which the trigger needs to keep
them in the old run's bank.

## Checks

`make test-flagger` passes all 16 cases against `model/station_model/flagger.py`.
The new case `seed_hop` puts five loud bins on the seeding hop. With the seeding
term of the ratio test removed, `reset_start`, `tone` and `extremes` still
passed, because their seeding hops are broadband or have a ratio below 16, and
`seed_hop` failed:

    FAIL seed_hop (0.0 s)
         segment 0 output hop 3 (run hop 3): bins [25, 26, 27, 28, 29] differ, rtl [(0, 0), ...] model [(900, -700), ...]

## Open items

- The area target is not met. The best figures are 1,507 logic cells and 862
  flip-flops per channel, against about 800 each, and four DP16KD against about
  three. The cause is the exact tracker arithmetic (about 300 cells), the
  LUT RAM flag counters with two saturating increments (16 blocks, about 110
  cells), and the bit-serial detector (about 320 cells) in every channel.
- The ECP5 wrapper needs two changes that the flagger cannot make itself. The
  first is to mark the memory as free of read-during-write checks, which saves
  the collision logic above in every block RAM of the design. The second is to
  choose LUT RAM by size, not depth alone, so that 64-word memories wider than
  a few bits go to block RAM and the bank swap can go.
- One pulse detector serving all eight channels in turn would save most of
  its cost in seven channels, since a pass takes under 50 of the 1,024 cycles
  of a frame. That needs a change to the flagger's frame ports in
  `station_core`.
- Seeds 1 to 3 were run, and hold timing is not reported out of context. The
  whole-design synthesis and the top-level testbench were not rerun with this
  version.

Later figures of this unit, after the area pass, are in
`runs/area-pass.md`.

## Logic cell pass

You can count the flagger's logic cells module by module with:

    make area-flagger

which runs `scripts/unit_area.sh` on the same sources as `make ooc-flagger`.
It keeps the hierarchy (`read_slang --keep-hierarchy`, `synth_ecp5
-noflatten -nowidelut -cmp2softlogic`, the project's carry-chain mapping)
and counts LUT4 plus two per CCU2C. Kept hierarchy stops yosys from merging
logic that is equal in several instances, such as the ratio product's `3 R`,
so the totals run a little above the flattened design. The before column is
commit 40bd5ee.

| Module, eight channels | LUT4 before | CCU2C before | Cells before | LUT4 after | CCU2C after | Cells after |
|---|---|---|---|---|---|---|
| `rfi_flagger` without submodules | 2,550 | 536 | 3,622 | 2,550 | 536 | 3,622 |
| `rfi_pulse_detector` | 911 | 344 | 1,599 | 656 | 344 | 1,344 |
| `rfi_counters` | 641 | 128 | 897 | 537 | 128 | 793 |
| `rfi_ratio_product`, 8 instances | 616 | 280 | 1,176 | 616 | 280 | 1,176 |
| Flag counter memories, 8 instances | 272 | 0 | 272 | 272 | 0 | 272 |
| Total | 4,990 | 1,288 | 7,566 | 4,631 | 1,288 | 7,207 |

### Cause

An ECP5 slice has one set or reset input for its flip-flops, and it is either
synchronous or asynchronous. A register with an asynchronous reset therefore
takes every other clear or zero load through a LUT per bit. Two registers per
channel paid for this. The flagged-frame count (32 bits) is cleared by the
clear command, and the status read data (32 bits) is zero for a cleared
counter or an integrated power read before the first period ends.

### Fix

Both now clear through the synchronous reset. In each module a shared flop is
set by the core reset and drops on the first clock after it, and it joins the
synchronous clear, so the counts and the read data are zero from the first
clock after a core reset as before. During the reset they keep their value
until a clock edge arrives, and no register of the core reads them then. The
read data is cleared in two halves. The upper half needs no gates at all, and
the lower half only its three-way selection.

The pulse detector fell by 255 cells and the counters by 104, 359 in all or
5% of the unit. By this count the flagger is at the requirements' estimate
of 7,200 LUTs, but packed out of context it still takes 7,895 logic cells.

### What the rest is

Measured on one channel, the tracker's variable step `M >> s` takes 97 LUT4
and the band mask select `band_mask[in_bin]` 58. Both are as small as a
LUT4-only mapping allows, because a 4-to-1 multiplexer needs two LUT4. The
ratio product (147 cells per channel) spends 60 LUT4 on the radix-4 partial
products of the low six tracker bits and three carry chains on the sum and
the compare. The rest is the exact arithmetic of the specification. Loading
the frame power once and reading it by bit index, instead of shifting it,
saved only 15 cells over eight channels and lengthens the serial test's
path, so it was not kept.

### Timing

`make ooc-flagger`, seed 1, 80 MHz:

    Info: Max frequency for clock 'clk': 101.26 MHz (PASS at 80.00 MHz)
    Info:           TRELLIS_FF:    5907/  83640     7%
    Info:         TRELLIS_COMB:    7895/  83640     9%

| Run | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Fmax |
|---|---|---|---|---|---|
| Before, commit 40bd5ee | 8,257 | 5,906 | 28 | 24 | 105.08 MHz |
| After | 7,895 | 5,907 | 28 | 24 | 101.26 MHz |
| After, seed 2 | 7,895 | 5,907 | 28 | 24 | 108.17 MHz |

The longest path is the one of the last record, from the ratio product
through the outlier test into the delay memory's write data (9.88 ns, 3.36 ns
logic). None of the changed registers is on it, and the drop on seed 1 is a
placement difference.

### Checks

`make test-flagger` passes all 18 cases against the model. The new case
`count_clear` flags two frames before a clear and two before a core reset.
No earlier case did, so the bench passed with counts that neither the clear
nor the reset zeroed. `make test-flagger-planted` now builds three faulty
copies and requires the unit test to fail on each (report lines wrapped):

    test-flagger-planted: counters fault caught:
      FAIL reset_start (0.9 s)
           status read in the first cycle after a reset returned 244
    test-flagger-planted: clear fault caught:
      FAIL count_clear (0.9 s)
           segment 0: frames differ from entry 38: rtl [(2, 0, 2), (3, 0, 2), (4, 0, 2)]
           model [(2, 0, 0), (3, 0, 0), (4, 0, 0)] (52 vs 52)
    test-flagger-planted: reset fault caught:
      FAIL count_clear (0.9 s)
           segment 1: frames differ from entry 0: rtl [(2, 0, 2), (3, 0, 2), (4, 0, 2)]
           model [(2, 0, 0), (3, 0, 0), (4, 0, 0)] (38 vs 38)

The core-level and top-level benches (`make test-top`) pass unchanged, see
`runs/ooc-core-paths.md`. The whole design was not synthesized or placed
with these changes, and hold timing is not reported out of context.
