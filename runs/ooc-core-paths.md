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
