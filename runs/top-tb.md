# Top-level and core-level testbench runs

The top-level testbench runs `station_top` in Verilator with bit-serial ADC
models on both sides (540 Mb/s per lane, DDR on a 270 MHz DCO, per-lane
skew, ADC1 skewed against ADC0, a common sample clock wandering by
±20 ppm over 150 µs), a PPS pin per side, the two board oscillators and an
RGMII PHY (receive clock 50 ppm fast). A Python host on the far side of the
PHY sends ARP and register requests and collects event datagrams, and it
checks every reply frame and every event datagram byte for byte against
`model/station_model`, fed with the windows that the core actually started
(logged from the core input port) and the PPS placement that the model
predicts. The core-level bench drives `station_core` directly with
contiguous windows and `continuous` high.

You run both with `make test-top`, and the longer variants with
`make sim-top-full`. Every case builds its stimulus in `build/top/run/<case>`
and leaves its simulator log, stimulus files and received frames
(`events.txt`) there.

## How the PPS is placed

The station samples the PPS pin through a DELAYF and an IDDRX2F like a data
lane. After training, the host writes `PPS_DELAY` with the trained
`FCO_DELAY` of each side, so the PPS and the frame clock share one bit grid.
The testbench then puts each PPS edge at the start of an ADC0 bit, half a bit
away from the sampling instant, and the expected bit on each side is the
nearest bit boundary on that side's own grid. For ADC1 skews of ±1 ns the
edge is moved by ±0.27 bit so that neither side is within 0.2 bit of its
sampling instant.

## Results at commit 3fb242a

`make test-top` in a clean clone of commit 3fb242a took 124 s, builds
included, with the simulator built on six threads and five cases run side
by side (the earlier 33-minute cold run came from a beamformer bench that
Verilator expanded to 149 MB of C++, since rewritten).

| Case | First run | At 3fb242a |
|---|---|---|
| 1 pulse at a known sample | fail | pass |
| 2 tone zeroed by the flagger | fail | pass |
| 3 late windows | fail | pass |
| 4 ADC1 +1 ns and -1 bit | fail | pass (after commit 551ed1a) |
| 5 double trigger | fail | pass |
| 6 clipped tones | fail | pass |
| 7 core reset and left lane retrain | fail | pass (after commit 551ed1a) |
| 8 host restart and duplicates | pass | pass |
| 9 FCS error and malformed requests | pass | pass |
| core bench, contiguous windows and reset | fail | pass, 21 of 21 checks |

The causes found and fixed:

- The event streamer took a new PPS record only when the PPS latch
  changed, and the arming latch is 0 like the reset value, so every event
  carried second 0. It now also takes the record when the station arms.
- The header's phase alarm came from an edge bit that never changed after
  arming. It now follows the alarm raised on the arming edge.
- The core bench set its inputs right after a rising edge, and the core saw
  them at that same edge, so the first sample after a register access was
  lost. That one race explained every core-bench finding. The bench now
  steps to the next edge first.
- The clear command also cleared `WINDOWS` and `RUNS`, which the
  specification keeps.
- The reset case fed the model none of the windows that the core took
  after a core reset. It now resets the model at the reset and feeds it
  those windows, which cut the differing samples from about 1,800 to 750
  to 1,280 per channel.

- Cases 4 and 7 differed after a re-arm and after a core reset. A probe
  in a copy of the bench logged the station-control states, the replay
  and the window starts: the flush at arming cut the window that the core
  was reading (at sample 2,304 of 4,096 in case 4 and 1,114 in case 7),
  and after a core reset the reader took a window during the settings
  replay. The reader now lets the window it reads finish on a flush, and
  station control holds the flush until the replay is done (commit
  551ed1a). All ten top-level cases pass on that commit.

## First results

The first run was taken on the working tree with the RTL as it stood then,
while the shell, core and host units were still being edited.
`make test-top` took 14 min 2 s without builds: 2 min 12 s for the
core-level bench and 12 min 8 s for the ten top-level simulations, two at a
time. The builds add about 8 min for `Vtb_core` and 8 to 11 min for
`Vtb_top` with `-j 2` and `OPT_FAST=-O1`, so a cold `make test-top` takes
about 33 min, above the 20 min that CI aims at for everything.

| Case | Result | What differs from the model |
|---|---|---|
| 1 pulse at a known sample | fail | header second count and header bit 15 |
| 2 tone zeroed by the flagger | fail | same header fields, while `FLAG_COUNT[0][40]` matches |
| 3 late windows (ADC1 and its PPS 5 µs late) | fail | same header fields, with every window 5.50 µs late and no overrun or lost tag |
| 4 ADC1 +1 ns, PPS at bits 0, 1, 2 | fail | header fields, and traces after each re-arm, while the phase alarm and sample zero are right at every position |
| 4 ADC1 −1 bit, skew register −1, bits 0, 1, 2 | fail | as for +1 ns |
| 5 double trigger | fail | same header fields, while `TRIGGERS` and `REFUSED` match (second refused) |
| 6 clipped tones (9,237 clipped samples a window) | fail | same header fields |
| 7 core reset and left lane retrain | fail | header fields, and the traces after the core reset, while the port answered throughout |
| 8 host restart and duplicates | pass | 16 responses equal to the model |
| 9 FCS error and malformed requests | pass | |
| core bench, contiguous windows | fail | traces, `WINDOWS` |
| core bench, reset in mid-window | fail | traces, RFI mask of one event |

In every top-level event of a first arming, and after the lane retrain, all
eight traces, the sample index of trace sample 0, the beam mask, the RFI
mask, the trigger offset, the PPS latch and the fragmenting equal the model.
The remaining findings are these.

- Header second count. The station sends 0, the model 1. The arming PPS is
  the first pulse after the host reset, which the host second count accepts
  and counts as 1, and that count is copied into the time base at the
  arming (specification, "Second count", and the model's rule for the first
  pulse). The copy is probably taken before the host count has advanced.
- Header bit 15 (phase alarm). It is set for an edge in the middle bit, while
  `PPS_FLAGS` bit 0 is correctly clear and is correctly set for edges in
  bits 0 and 2. `station_top` drives the alarm from the bit of the last
  edge after arming (`edge_bit`), which stays 0 when no PPS follows the
  arming edge. `PPS_EDGES` reads 0 for the same reason.
- Core bench with `continuous` high: each trace equals the model's cleaned
  stream 32 samples later than its header index, and between 150 and 1,900
  samples a channel still differ after that shift, in stretches of one to
  two hops (runs at samples 7,166 to 9,213 and 19,504 to 21,551 are worst).
  With `continuous` low at the top level the traces match. An earlier
  snapshot of the core showed a shift of 15 samples in both benches.
- After a re-arm (case 4, three armings in one run) the events of the second
  and third arming carry the right sample index, but 1 to 177 samples a
  channel differ from the model by 1 or 2 LSB, in one or two stretches of
  about two hops (the first at trace sample 819 or 820). The two skew runs
  share their stimulus and give the same differences, so the skew is not
  the cause. The model feeds the windows that the core started before the
  new sample zero with the hold set, but the window log shows that the
  core started none in that gap. Replayed offline from the logged windows,
  the model that keeps the core's history across the re-arm differs in
  1,099 samples of the second event, and a model that restarts the core at
  the re-arm differs in 12,776, so the station keeps its history and the
  difference lies in how the flagger history evolves. Whether the model or
  the RTL is wrong is not yet known.
- After a core reset by `CONTROL` bit 1 (case 7) the next event has the
  right index, but about 1,800 of 2,048 samples a channel differ from the
  model, which starts the core afresh at the reset. After the left retrain,
  whose reset lasts through the training, the traces match again. The
  short reset seems not to clear all of the core's history (the flagger
  trackers now sit in block RAM), or it does not reach the core at all.
  No request met that reset with `core not ready`.
- Core bench: `WINDOWS` reads 13 after 14 windows. After the mid-window
  reset the first event has an RFI mask of 0 where the model flags all eight
  channels for the frame that holds the pulse (run sample 5,896).

The read and the write in the first core cycle after a core reset pass in the
core bench. At the top level the replay after a reset never uses the first
cycle (0 of 10 releases), and the core reset by `CONTROL` is too short for
any request to meet it, so all 38 requests around it got `ok`. During the
left retrain 32 requests got `core not ready` and none was lost. A rerun of
the top-level cases, which reports every event rather than the first
mismatch, took 10 min 26 s and gave the same verdicts.

## Checks seen to fail

Each compare was seen to fail on bad input. The event compare failed on the
RTL findings above. `run_top.py --plant` changes the model's `SCRATCH`
reset value and one byte of the first event datagram, and case 9 then fails
with "response to read 0x00000020 ... got [ok L=1 00000000], expected
[ok L=1 00000001]". A missing simulator binary, a simulator that exits, a
frame without preamble and a case that times out are reported as failures.

## Not run or not covered

- `make sim-top-full` was not run. It adds ADC1 skews of 0, −1 ns and
  +1 bit, an uncalibrated +1 bit, and ten more windows in the core bench.
- The PPS acceptance over whole seconds (jitter, missing and extra pulses)
  and the 48-bit wrap are not in these benches, because a second of PPS at
  the bit rate takes far too long here.
- The SDRAM, trace capture and ICMP echo are not exercised.
- Skews are limited to three values per ADC, because the simulation speed
  falls by a factor of five when every lane has its own time step.
