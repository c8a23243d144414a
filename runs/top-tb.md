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

## ADC1 one bit late with the skew register at 0

The full-run case `4 ADC1 skew +1 bit uncalibrated` delays ADC1 and its
PPS pin by one bit (1.85 ns), leaves `PPS_SKEW` at 0 and arms three times,
on ADC0 bits 1, 2 and 0 of a sample. The first two events matched the
model. After the third arming every trace of channels 4 to 7 differed:

```
armed on left bit 919824 (position 0), right bit 919823, skew register 0, sample zero at ADC0 306608 and ADC1 306607
FAIL event 2: channel 4 sample 0: -9 expected 10 (2021 of 2048 differ); channel 5 sample 0: 17 expected -47 (2025 of 2048 differ); ...
```

To find which side was wrong, a copy of `tb_top.sv` in the build folder
logged the first eight samples of every window at the core input, and
these were matched against the stimulus. ADC0 started at the model's
sample zero in all 25 windows. ADC1 started at 306608 in all 13 windows of
the third arming, one sample after the model's 306607, so the station gave
one index to samples of one instant and the model did not. The copy was
not committed.

The cause was in the model. `place_zero` took the ADC1 sample that holds
ADC1's own edge bit moved by the skew register, as the specification then
said. The RTL instead takes the ADC1 sample boundary nearest to the ADC0
sample boundary, carried over by the edge, using the ADC0 edge bit. With
the ADC1 edge at right bit `r`, the ADC0 edge in bit `p` of its sample and
the register at `s`, ADC1 sample zero starts at right bit
`3 floor((r - p + s + 1) / 3)`.
With ADC1 one bit late, an edge in ADC0 bit 0 lands in the last bit of the
previous ADC1 sample, so the two rules differ by one sample at that edge
position only. The traces matched no shift because the filter banks
hop by 64 samples, and one sample of input shift changes every cleaned
sample instead of moving them.

The RTL rule was kept, because it gives exact event times on all eight
channels for any skew left over after the register of up to one bit, with
or without a phase alarm. The model now uses it, the time-base section of
the specification states it with this case as its example, and the phase
alarm is described as covering the PPS sample only. The skew case now
requires the model to put both sides on the sample of the ADC0 edge at
every arming, and the case left `tb/top/known_failures.txt`. No RTL was
changed. The time base unit bench gained the same skews with the register
at 0 (27 placements, 108 checks).

| Arming, ADC0 edge bit | Phase alarm | ADC1 zero, model before | ADC1 zero, RTL | Event before | Event after |
|---|---|---|---|---|---|
| 1 | no | 110000 | 110000 | match | match |
| 2 | yes | 208304 | 208304 | match | match |
| 0 | yes | 306607 | 306608 | 2,017 to 2,025 of 2,048 samples differ on channels 4 to 7 | match |

| Case (`run_top.py --full --only "4 ADC1 skew"`, two at a time, commit 1d7302d) | After the fix |
|---|---|
| 4 ADC1 skew +1 ns | pass, 72 s |
| 4 ADC1 skew -1 bit | pass, 73 s |
| 4 ADC1 skew 0 | pass, 66 s |
| 4 ADC1 skew -1 ns | pass, 67 s |
| 4 ADC1 skew +1 bit | pass, 78 s |
| 4 ADC1 skew +1 bit uncalibrated | pass, 69 s (failed in 73 s before) |

`make test-top` on the branch passed 15 of 15 top-level cases and 21 of
21 core-bench checks in 331 s, two cases at a time, and
`make test-shell-time-base test-shell-ref-check` passed.

The old rule was planted in four places and each check failed. The time
base bench, built on a copy of `time_base.sv` whose right side ignores the
ADC0 edge bit, gave 104 passed and 4 failed, among them "same index on both sides (delay 100,
skew 0, bit 0: 102, 101)". The model tests failed 9 of 20, the model
self-check fault `right-floor` failed 7 checks, and the top-level case
with `--break right-floor` failed with "model places sample zero at ADC0
306608 and ADC1 306607", which `make test-top-negative` now requires.

Not covered: a skew of more than one bit with the register left at 0,
which the specification leaves to the register and which no flag detects.
The top-level ±1 ns cases still put the edge where both sides see the
same bit, so their one-bit residual is covered only by the unit bench and
the model tests. The rest of `make sim-top-full` and of
`make test-top-negative` was not run, only the six skew cases and the new
negative line. Synthesis and place and route were not run again, because
no RTL changed.
