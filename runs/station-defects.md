# Seven station defects and their tests

Simulation of the station showed seven defects: a side that starts its
sample count at the wrong pair, an armed station left unarmed after two
close clock losses, a core held until a PPS after a restart with an
arming pending, register requests to the broadcast MAC address executed,
ALIGN_LOST refused, PPS flags set by a retrain, and an SDRAM read
address compared a clock before its handshake allows. Each got a test in
the project's benches, written from the specification without the mend,
and a mend of its cause.

Each test was run twice on 2026-12-24: on the RTL and reference model of
commit 72bf761 (the tests of commit 495bc83 with `rtl/` and
`model/station_model/protocol.py` checked out from 72bf761), where it
must fail, and as part of `make test` on the RTL of commit 0f9cd22 (the
same RTL as 495bc83), where every target passed.

| Defect | Mend | Test | Before the mend (72bf761) |
|---|---|---|---|
| Start at the wrong pair in the first clock of PLACED | `rtl/shell/time_base.sv`: the sample zero match is taken only while placed, so the compare of the new `zero_local` decides | `make test-shell-time-base`, case `zero` (power-up, lane reset and re-arm on both sides, the edge 14 to 23 pairs after the old sample zero) | 695 passed, 25 failed, for example `lane reset, right side, lead 17: right starts at the edge sample (2599, expected 2633)` |
| Not re-armed after two close losses | `rtl/host/station_control.sv`: a loss of a side that is not being trained is caught in START and TRAIN too; the restart trains the lost side and the sides still in training | `make test-rearm`, S10 (right DCO lost, then the left DCO or the left frame clock during the right training) | `0x0008 stayed 0x0000000f, waited for 0x30`, and `STATUS 0x0e at 2410 us ... 0x0f under mask 0x4f never came` |
| Core held until a PPS with an arming pending | `rtl/host/station_control.sv`: ARM holds the arm request for 16 host clocks and waits for the flush level to fall, and never waits on the armed level | `make test-rearm`, S11 (core reset or arm command, then a retrain or a lost DCO, no PPS) | `STATUS 0x07 at 1997 us, 900 us with no PPS`, and 0x47 after the lost DCO |
| Broadcast register requests executed | `rtl/host/packet_engine.sv`: IP frames need the station's MAC, broadcast is taken for ARP only; the model's port does the same | `make test-host` (broadcast write, read and echo; ARP to broadcast answered), `make test-model` (`test_host_port.py`) | `unexpected frame transmitted` three times, SCRATCH reads 0x22222222; the model answers the broadcast write |
| ALIGN_LOST refused | `rtl/host/host_pkg.sv`: core status indices up to 0x106; the model lists 0x106 | `make test-host` (every register of the interface's map read, each block's next index refused, `tests/cases/register_map.txt`), `make test-model` | `response to 00010418: status 4, expected 0`; the model refuses 0x00010418 |
| PPS flags set by a retrain | `rtl/top/station_top.sv`: a flag is set when its count moves to a value other than 0, so a lane reset that clears the counts sets none | `make test-recovery`, S9 (CONTROL 4 and 8, ADC0 and ADC1 clock stops, no PPS edge) | PPS_FLAGS 0x9, 0x2, 0xb and 0x2, 0 expected |
| SDRAM read address compared a clock early | `rtl/shell/sdram_controller.sv`: the row compare is taken only while a request is offered, and no command is decided in the clock in which a request appears | `make test-sdram`, case `bank` (the read address delayed by the crossing bound of `pnr/crossings.txt` less 0.1 ns, reads across bank changes with the request 1 to 9 ns before an SDRAM edge) | 18 failed checks, for example `word 0x200 after 0x1ff ... reads 3735928559, expected 12628`, and 17 errors of the SDRAM part model (READ from a closed bank) |

The `make test` run on 0f9cd22 took 21 minutes with four make jobs
beside eight place-and-route runs. `make test-top-negative` (outside CI)
was not run as a whole; its three new lines, which break the re-arm
checks on purpose, were run alone and failed as they must.

## What the mends leave

- The arming is handed to the sides for a fixed 16 host clocks, not
  acknowledged. A lane clock above about 40 MHz takes it within that
  time. A DCO that stops inside those clocks is caught later as an
  ordinary loss in RUN.
- A flag is missed if a lane reset and an event fall within one snapshot
  interval and leave the count at its old value. PPS events are tens of
  microseconds apart, so this was judged out of reach and not tested.
- The wait for the flush level to fall in ARM also mends a FLUSH that
  could leave on the previous flush's level. That case has no test of
  its own.
- The RTL counts "edge moved" whenever either side's arming
  bit changes, while the specification (Time base, Phase alarm) compares
  the right bit less the left bit modulo 3. The S9 cases move the right
  edge alone, so they hold under both readings. This difference was
  found while writing the tests and was mended afterwards
  (`runs/edge-moved.md`).
- Each SDRAM read from idle takes one SDRAM clock (10 ns) more, so a
  read of 256 words at the ports now takes 57.5 to 61.5 us (the
  specification, Trace capture and SDRAM).
