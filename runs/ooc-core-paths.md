# Out-of-context runs: flagger and core register paths

Attempts 6 to 8 of the full-size place and route (`runs/pnr-full.md`) ended
their core clock on the flagger on five seeds and, on seed 5 of attempt 8,
on the pulse detector's decision into the register read multiplexer. This
record covers the pipelining of those paths. You can repeat the runs with:

    make ooc-flagger
    make ooc-backend

Both place each unit alone at 80 MHz on the LFE5U-85F, grade 7, CABGA554,
seed 1. The before figures come from the parent commit of the change
(`cbe1a41`), run from an exported copy of its sources.

## Cause

Out of context the flagger's longest path ran from the tracker register
through the variable shift `M >> s`, the zero test of the step, the sign
and hold selection and the 25-bit tracker adder:

    Info:   clk-to-q  0.46  0.46 Source lane[6].median_2_TRELLIS_FF_Q_22.Q
    Info:      setup  0.00  10.77 Source lane[6].moved_3_TRELLIS_FF_Q_23.DI
    Info: 3.78 ns logic, 7.00 ns routing

Three other paths crossed units and so showed only in the whole design:

- the pulse detector's bit-serial test (two short carry chains) drove the
  enable of its 32-bit flagged-frame counter in the same clock;
- the counters and the flagged-frame counts went through the core
  registers' 16-way read multiplexer into the read data register, and the
  flaggers' status data went through an 8-way multiplexer straight to the
  core's `reg_rdata` port and on into the register bridge;
- the zero decision left the one-hop delay memory, whose read has no
  output register, and went straight into the flag counters' adder.

## Fix

- The tracker takes its step, direction and seeded base in one stage and
  moves in the next. The write-back follows a clock later, which the bank
  swap after bin 63 still keeps clear of the reads.
- The detector counts a flagged frame one clock after its decision, from a
  registered step. A clear in the decision clock still drops the frame.
- The core registers pick a counter and a channel in one stage and answer
  every access, flagger reads too, from one output register in the next.
  A status read or a write is acknowledged two clocks after `reg_req`
  instead of one, and a flagger read one clock later than before, well
  inside the bridge's 16 clocks.
- The flag counters take the zero decision from the flagger's output
  registers, one clock later.

The bins, flags and frame decisions leave the flagger in the same clocks as
before. The unit benches (`make test-flagger`, `make test-backend`) read
the flagged-frame count one clock after the frame flag and expect the new
acknowledge latencies. The core-level and top-level benches pass unchanged.

## Result

| Unit | Run | Fmax | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| RFI flagger, eight lanes | before | 92.82 MHz | 8,221 | 5,242 |
| RFI flagger, eight lanes | after | 105.08 MHz | 8,257 | 5,906 |
| Trigger and event memory | before | 102.07 MHz | 1,959 | 1,113 |
| Trigger and event memory | after | 106.26 MHz | 2,012 | 1,151 |
| Core registers | before | 254.32 MHz | 768 | 1,446 |
| Core registers | after | 223.21 MHz | 840 | 1,513 |
| Envelope beamformer | after | 111.48 MHz | 7,438 | 11,279 |

Seeds 2 and 3 of the flagger give 94.19 and 91.88 MHz before and 105.22
and 108.21 MHz after, so the gain holds across placements.

The flagger's longest path after the change runs from the ratio product
through the outlier test into the delay memory's write data:

    Info:   clk-to-q  0.46  0.46 Source lane[1].ratio_product.lower_TRELLIS_FF_Q_2.Q
    Info:      setup  0.20  9.52 Source lane[1].delay.free.store.0.0.DIA0
    Info: 3.42 ns logic, 6.10 ns routing

The flagger gains 664 flip-flops, 83 per lane, most of them the step, base
and moved tracker words and the delayed integration sum. The trigger unit
grew by the alignment queue's fill count and lost-sample counter, which
are a separate change. The beamformer was not changed and was run only
after; its figures equal those of the README's out-of-context table.

## What was not checked

The core registers' out-of-context figure fell because their slowest path
there now ends at the output register's enable, but it stays near three
times the target. Out of context the unit ports are not placed, so the
cross-unit paths above, which were the reason for the change, are not
timed by these runs. Only a full-size `make pnr` can show them, and none
was run for this change.

## Logic cell pass of the envelope beamformer

You can count the beamformer's logic cells module by module with:

    make area-beamformer

which synthesizes the unit with its hierarchy kept and the ECP5 memory
wrapper, and counts LUT4 plus two per CCU2C (see `runs/ooc-flagger.md`
for the flagger and the method). The before column is commit 40bd5ee.

| Module | LUT4 before | CCU2C before | Cells before | LUT4 after | CCU2C after | Cells after |
|---|---|---|---|---|---|---|
| `envelope_beamformer` without submodules | 1,485 | 255 | 1,995 | 1,485 | 255 | 1,995 |
| `envelope_channel`, 8 instances | 456 | 1,856 | 4,168 | 456 | 1,736 | 3,928 |
| `beam_delay`, 4 instances | 72 | 20 | 112 | 72 | 20 | 112 |
| Alignment memories, 4 instances | 96 | 0 | 96 | 96 | 0 | 96 |
| Total | 2,109 | 2,131 | 6,371 | 2,109 | 2,011 | 6,131 |

### Cause and fix

Two thirds of the unit is the eight Hilbert filters, and nine tenths of each
filter is carry chains. The filter sums 16 shift-add terms in a registered
binary tree, after 8 pair differences and 3 shared sources. Two more shared
sources now take out four terms. The tap of pair 3 (216) is four times 54
and that of pair 5 (58) is 54 plus 4, so `middle = 4 d3 + d5` carries both
with 54 and leaves 4 on pair 5. The middle and inner sources then share
their common digits (-8 and -2) through `lower = middle + inner`. The
filter has 12 terms and 16 adders
instead of 16 and 18, and its tree keeps its 4 levels, so the latency is
unchanged. The coefficients left on the pairs are still their taps less what
the shared sources carry, so the sum stays exact for any set of taps. Each
channel falls from 521 to 491 cells, 240 over the unit. The shared sources
are 16 bits wide instead of 15, because `lower` reaches 7 × 4,095.

### What the rest is

The steering step select takes 958 LUT4, two for each of the 15 bits of the
32 beam and antenna pairs, which is the least a LUT4-only 4-to-1 multiplexer
needs. The settled test's 6-bit margin compares take 269 LUT4 and the
remainder read addresses 194. Four changes measured no gain and were not
kept. Writing the read address as `pointer + ~delay` left the count
unchanged. Keeping `|I|` as its folded bits with the sign as a carry input
saved 5 CCU2C per channel but added 15 LUT4, and doing the same with the
rounding carry of `|Q|` saved 6 CCU2C and added 26 LUT4. A sixth shared
source `d5 + d7` gave 492 cells per channel against 491.

### Timing

The beamformer step of `make ooc-backend` (with the generic memory wrapper,
as in that target), seed 1, 80 MHz:

    Info: Max frequency for clock 'clk': 108.59 MHz (PASS at 80.00 MHz)
    Info:           TRELLIS_FF:   10983/  83640    13%
    Info:         TRELLIS_COMB:    7196/  83640     8%

| Unit | Run | Fmax | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| Envelope beamformer | before, commit 40bd5ee | 111.48 MHz | 7,438 | 11,279 |
| Envelope beamformer | after | 108.59 MHz | 7,196 | 10,983 |
| Envelope beamformer | after, seed 2 | 97.40 MHz | 7,196 | 10,983 |
| RFI flagger, eight lanes | before, commit 40bd5ee | 105.08 MHz | 8,257 | 5,906 |
| RFI flagger, eight lanes | after | 101.26 MHz | 7,895 | 5,907 |
| RFI flagger, eight lanes | after, seed 2 | 108.17 MHz | 7,895 | 5,907 |

Seed 2 was not run on the sources before the change. The beamformer's
longest path runs from an alignment block RAM's output
(5.05 ns clock to out) into the first half of the step select (9.21 ns,
5.67 ns logic). The Hilbert filters are not on it. The flagger's changes are
described in `runs/ooc-flagger.md`.

### Checks

`make test-backend` passes its 22 cases with every settled beam sample equal
to the model. With the lower source planted as `middle - inner` in a copy of
the tree, the four envelope cases fail:

    FAIL: envelope_default_delays (88368 settled beam samples compared, 82472 mismatches)
    FAIL: envelope_no_gaps (58108 settled beam samples compared, 54548 mismatches)

An earlier form of the `|I|` change, which let two carries of the final sum
meet, failed the same four cases (19,288 of 88,368 samples in the first).

`make test-top TOP_JOBS=2 TOP_CASE_JOBS=2` passes the core-level bench (21
cases) and the top-level bench (15 cases, no known failures) on the final
sources of both units, and `make test-four-state` passes. The whole design
was not synthesized or placed with these changes, so their effect on the
packed total is not measured.
`make lint-station-core` reports five unused-signal warnings in
`synthesis_bank.sv`, `rfi_ratio_product.sv`, `fft_k16_multiplier.sv` and
`fft_delay.sv`, the same five as at commit 40bd5ee, so it fails before and
after this change.
