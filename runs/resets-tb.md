# Top-level reset cases

The reset cases run `station_top` on the top-level testbench (`runs/top-tb.md`)
and reset one clock domain at a time, idle and in the middle of a register
burst, an event readout or a trace capture. Every reply and every event
datagram is compared with the model as in the other top-level cases, and a
request refused with `core not ready` is sent again unchanged until it is
executed, so a request that is lost or executed twice shows as a
difference. You run the short set with `make test-resets` (part of
`make test`) and every case with `make sim-resets-full`. Cases that fail on
the current RTL are listed with their cause in
`tb/top/known_reset_failures.txt`.

## How each domain is reset

| Domain | Reset by | Access in the first cycle after the release |
|---|---|---|
| core | CONTROL bit 1 | a read of TRIGGERS driven on the core register port by the bench, which must be acknowledged within four core clocks with 0 |
| lane_left, lane_right | CONTROL bits 2 and 3, or the side's ADC clock stopped for 70 us | the ADC word on the pins (DCO edges inside the first lane clock) |
| host | 125 MHz oscillator stopped for 100 us, so the host PLL loses lock | the request frame of the receive release below |
| rgmii_rx | only with the host reset; RXC stopped for the clock loss | an open or ARP request whose preamble the PHY starts on the first RXC edge after the receive release |
| sdram | 100 MHz oscillator stopped for 30 us, so the SDRAM PLL loses lock | a read driven on the SDRAM controller's port by the bench, which the controller must refuse before its power-up sequence |

The register bus refuses SDRAM window reads before they reach the SDRAM
domain while it is not ready, so the bench also forces `port_valid` and
`port_write` of the trace capture's controller port for one SDRAM clock at
each release.

The bridge synchronizes its request into the core clock, so none of its
requests can reach the core port before the third core clock after a
release. The bench therefore forces `core_reg_req`, `core_reg_we` and
`core_reg_addr` for one clock at each release (`tb/top/reset_hooks.sv`),
which is a real handshake on the port. The bridge has nothing pending then
and ignores the acknowledge. Each case checks that the count of first-cycle
accesses equals the count of releases and is above 0.

The PLL model now drops its lock when no reference edge has come for two
periods, and the outputs stop until it locks again. Before this change a
stopped oscillator left its PLL locked and running, so no host or SDRAM
reset could happen after power-up. The recovery cases and the ten
top-level cases pass with the new model.

## Results

The results below are on the design with trace capture merged in.
`make sim-resets-full` took 315 s with three cases side by side, the
simulator already built, and `make test-capture` still passes with the
reset hooks and the new PLL model in the bench. Before trace capture was merged, every case that
needs the SDRAM stopped at CAPTURE_STATUS never showing it ready and was
listed as not built.

| Case | Set | Result | Run time |
|---|---|---|---|
| core reset idle, read in the first cycle | short | known failure | 79 s |
| core reset under a register burst | short | known failure | 55 s |
| core reset during an event readout | full | known failure | 52 s |
| core reset during a trace capture | full | known failure | 58 s |
| lane_left retrain idle, first lane cycle | short | known failure | 60 s |
| lane_left retrain during an event readout | short | known failure | 49 s |
| lane_left retrain under a register burst | full | known failure | 50 s |
| lane_left ADC clock stop under a register burst | full | pass | 46 s |
| lane_right retrain idle, first lane cycle | short | known failure | 57 s |
| lane_right retrain under a register burst | short | known failure | 52 s |
| lane_right retrain during an event readout | full | known failure | 49 s |
| lane_right retrain during a trace capture | full | known failure | 18 s |
| lane_right ADC clock stop under a register burst | short | pass | 56 s |
| host reset under a register burst, open in the first RXC cycle | short | pass | 18 s |
| host reset during an event readout | full | pass | 48 s |
| host reset during a trace capture | full | pass | 17 s |
| rgmii_rx clock stop in a request | short | pass | 11 s |
| rgmii_rx clock stop during an event readout | full | pass | 27 s |
| sdram reset idle, window reads at the release | short | pass | 16 s |
| sdram reset during a trace capture | short | pass | 31 s |
| sdram reset during a window readout | full | pass | 20 s |

Apart from the first-cycle checks, the core and lane cases pass: the event
frozen before a core reset or retrain in the middle of its readout is sent
whole and once, the events after the re-arm equal the model's, and the
threshold writes that meet the settings replay after a core reset stay in
the core (8 writes met the replay after each of five resets, and the last
burst turned thresholds of 0xFFFF back into the ones that give events). During a
retrain the core requests were refused 50 times and each was executed once
on its retry. When an ADC's clock stops, station control recovers with one
lane reset and one core reset, and both first-cycle checks pass (the left
ADC's outage also takes the core PLL's lock and the core clock). The 38
requests across each outage met 64 and 65 refusals and were each executed
once. After the host reset the open placed on the first RXC edge is
answered, SCRATCH reads 0 again and event numbers start from 0, and the
datagrams sent before the reset equal the model's up to the one it cut. A
request cut by an RXC stop gets no reply, and its retry is executed once.
An SDRAM-domain reset in mid-capture clears CAPTURE_CONTROL bit 0 and sets
CAPTURE_STATUS bit 4 (0x10), window reads are refused until the SDRAM is
initialized again (77 refusals in the idle case, 45 in the readout case,
whose first burst the reset cut), a new capture runs, and the other domains
keep their state. A retrain or a core reset leaves the capture running,
and it records again once the core is back.

## Causes of the failures

Core. A core reset command resets the core about eight times, 88 ns apart.
Station control releases the core reset in PLL_WAIT and then finds in
RELEASE the synchronized `core_ready` that still shows the core from before
the reset, so it starts the replay at once. The replay's first access meets
the core in reset and fails, and station control starts again. A probe in a
copy of the bench logged the station-control states on the host clock
(0 START, 2 PLL_WAIT, 3 RELEASE, 4 REPLAY; times in ps) for the first reset
of the burst case:

    362972000000 state 2 core_ready 1 replay_start 0 done 0 ok 1 core_rst_n 0 side_lost 0 req 1
    362980000000 state 3 core_ready 1 replay_start 0 done 0 ok 1 core_rst_n 0 side_lost 0 req 0
    362988000000 state 4 core_ready 1 replay_start 1 done 0 ok 1 core_rst_n 0 side_lost 0 req 0
    362996000000 state 4 core_ready 0 replay_start 0 done 0 ok 1 core_rst_n 0 side_lost 0 req 0
    363044000000 state 4 core_ready 1 replay_start 0 done 1 ok 0 core_rst_n 1 side_lost 0 req 0
    363052000000 state 0 core_ready 1 replay_start 0 done 0 ok 0 core_rst_n 1 side_lost 0 req 0

Some of the releases last two core clocks, so the read in their first clock
is not acknowledged (6 of 8 releases answered in the idle case, 30 of 37
over the five resets of the burst case). The idle case also counts 16 core
releases for two commands, where 3 are expected with power-up.

Lanes. A retrain raises the training request in START, and TRAIN leaves at
once on the side's synchronized lock from before the lane reset. The lock
then falls, station control takes it as a loss during the restart and
trains the side again (1 TRAIN, right retrain of the idle case):

    1011084000000 state 1 right_ready 1 lock_right_sync 1 train_right 1 side_lost 0 lane_right_rst_n 1 sides 10
    1011092000000 state 2 right_ready 1 lock_right_sync 1 train_right 0 side_lost 0 lane_right_rst_n 0 sides 10
    1011116000000 state 4 right_ready 0 lock_right_sync 0 train_right 0 side_lost 1 lane_right_rst_n 0 sides 10
    1011132000000 state 1 right_ready 0 lock_right_sync 0 train_right 1 side_lost 0 lane_right_rst_n 1 sides 10
    1011140000000 state 1 right_ready 0 lock_right_sync 0 train_right 1 side_lost 0 lane_right_rst_n 0 sides 10

The first lane reset is released less than one lane clock before the
second one arrives, so it has no first cycle (2 accesses for 3 releases in
every lane case). A left retrain then trains the right side too, and
LOCK_LOSS counts both sides.

Both faults come from commands given while the station runs, when the
synchronized `core_ready` and lock levels still show the state from before
the reset. After a loss (the ADC clock cases) those levels have already
fallen, and the core and the lane are each reset and released once.

## Not covered

- The design has no reset of the RGMII receive domain alone. It follows the
  host reset only, and a stopped RXC resets nothing. The RXC cases show
  what a clock loss does instead.
- A lane reset never comes alone: every retrain also holds and resets the
  core, so the specification's lane reset with the core running is not
  exercised.
- A core reset by command lasts a few core clocks, shorter than one request
  frame, so no request can meet the reset itself. The burst case meets the
  settings replay that follows it instead, and the lane cases meet a core
  held in reset during training.
- The first-cycle access of the host domain is the frame at the receive
  release, two RXC clocks after the host release, because the receive FIFO
  is empty at the host release.
- The bench drops the SDRAM PLL's lock itself during the trace capture
  cases' oscillator outage, which the PLL model now also does, so the two
  agree but the force is redundant.

## Checks seen failing

Each check was run once with a spoiled input (`--plant`), and every one of
those runs failed:

| Check | Case | Spoiled input |
|---|---|---|
| first-cycle count | host reset under a register burst | count one short (`make test-resets-plant`, kept as a target) |
| a request met the held core | lane_right retrain under a register burst | refusals taken as 0 |
| a host write met the replay | core reset under a register burst | writes counted as 0 |
| one reply after the host reset | host reset under a register burst | the reply taken twice |
| SCRATCH back at its reset value | host reset under a register burst | 1 expected |
| datagrams before the host reset | host reset during an event readout | first datagram dropped |
| no reply to the cut request | rgmii_rx clock stop in a request | a reply taken as received |
| retry answer and settings | rgmii_rx clock stop in a request | first byte or word flipped |
| LOCK_LOSS of the retrained side | lane_right retrain idle | one more expected |
| SCRATCH after the RXC stop | rgmii_rx clock stop during an event readout | 10 expected |
| SDRAM first-cycle count | sdram reset idle, window reads at the release | count one short |

The core and lane first-cycle checks fail on the current RTL and pass on
the power-up and host-reset releases. The host case also fails with the
earlier PLL model, because the host never resets and the request under the
outage is answered.

`make test` with these cases, before trace capture was merged, took
17 min 3 s on three cores and passed, the reset cases taking about two
minutes of it.
