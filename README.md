# Air-shower station prototype

This repository holds the pre-silicon prototype of the air-shower radio
station ASIC on a Lattice LFE5U-85F (speed grade 7, CABGA554). Eight
antenna channels are captured at 180 MS/s from two quad 12-bit LVDS ADCs,
channelized by a 128-point oversampled polyphase filter bank, cleaned of
narrowband RFI by a median-power flagger, rebuilt by a synthesis bank,
turned into Hilbert envelopes and summed into eight beams. A threshold on
any beam freezes a pre-trigger trace of all channels, which leaves the
station over gigabit Ethernet. The core (`rtl/core`) is the silicon RTL
and runs here at 60 MHz, one window of 4,096 samples per channel in three.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Behaviour, arithmetic, formats and derived figures |
| `doc/interface.rst` | Ports, pins, registers, packet formats, requests that meet |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the register protocol and buffer ownership |
| `doc/pins.rst` | Pin and bank plan, clock and reset plan |
| `model/README.md`, `model/EVENTS.md` | Reference model and its readings of the specification |
| `runs/` | Records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl/core` | Station core (silicon RTL, no FPGA primitive) |
| `rtl/wrap` | Memory wrappers, generic and ECP5 |
| `rtl/shell`, `rtl/top` | Lane receivers, time base, speed bridge, clocks, top level |
| `rtl/host` | Ethernet port, register bus, event streamer, station control |
| `rtl/ecp5_models` | Simulation models of the ECP5 primitives used |
| `coeffs` | Filter coefficient generator and its generated tables |
| `model` | Bit-exact reference model (Python) and its unit tests |
| `formal/murphi` | Protocol models |
| `tb` | Unit, core-level and top-level testbenches |
| `constraints`, `syn`, `pnr` | LPF, synthesis and place-and-route scripts |

## Build and test

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It lints the whole design, runs the reference model's tests, the unit
testbenches and the core-level and top-level testbenches, checks the
coefficient tables and the specification's derived figures, synthesizes
the whole design with yosys and packs it for the device with nextpnr. It
needs verilator, iverilog, yosys, nextpnr-ecp5 and ecppack on the PATH and
Debian's python3-numpy, python3-scipy and python3-pytest, which `.ci/run`
installs.

Runs outside CI:

| Command | What it does |
|---|---|
| `make full` | Full-rate PPS and second-counter runs, the longer top-level cases, out-of-context runs |
| `make place` | Placement of seed 1 without routing, with the estimates and a placement picture |
| `make pnr` | Full-size place and route on four seeds side by side |
| `make model` | Murphi model checks (needs the rumur package) |

## Status

Figures below come from commit 03ff398 unless a line names another run.
The tests passed with `make -j15 test` on that tree. Its pack needs
75,754 logic cells. The place-and-route record comes from the netlist of
commit 360217e (75,656 cells), before the host timing change. The
out-of-context figures come from `make full`'s out-of-context targets on
commit d332e7d, and for the host side on commit 03ff398
(`runs/area-pass.md` lists each unit's figures before and after the area
pass). The design is built at full size: eight channels, 64 bins,
256-tap prototypes, eight beams, four event buffers and the full clock
rates.

What is met:

- The specification, interface and review documents are complete, and
  `make test-docs` checks the 91 derived figures against
  `doc/derivations.py`.
- The bit-exact reference model passes its 161 unit tests, written from
  the specification.
- The Murphi models of the register protocol and both ownership handshakes
  pass (`make model`, 19 passed, 0 failed, `doc/protocol_models.rst`).
- Every unit testbench passes against the model or its own specification
  reference.
- The whole design synthesizes, packs and fits: 75,754 of 83,640 logic
  cells (90%), 61,038 flip-flops, 202 of 208 DP16KD and 152 of 156
  multipliers. Every port has its pin and I/O standard (122 ports, 12
  clocks constrained).
- The core-level bench passes all 21 checks, including contiguous
  windows with the continuous input high (silicon mode), and all 10
  top-level cases match the model byte for byte: a pulse on every
  antenna, a tone zeroed by the flagger, late windows, ADC1 skews of
  +1 ns and -1 bit with PPS at every bit position and re-arms, the double
  trigger, clipped tones, a core reset and a lane retrain in mid-traffic,
  a host restart with duplicates, and frames with FCS errors and
  malformed requests (`make test-top`). Three recovery cases, an ADC0
  outage with PPS edges and the loss of each side alone, recover without
  the host and match the model (`make test-recovery`).
- Every core unit meets 80 MHz and the lane logic meets 180 MHz out of
  context (table below).

Place and route (`make pnr`, netlist of commit 360217e,
`runs/pnr-full.md`): every seed places the design. The estimates after
placement (seed 1) are 48.2 MHz for the 60 MHz core clock, 59.9 and
71.7 MHz for the 135 MHz lane clocks and 55.6 MHz for the 125 MHz host
clock. Routing did not finish on any seed, so there is no routed fmax,
hold result or worst-path report (first known issue below).

Out of context (seed 1, `make full`, commit d332e7d and for the host side
commit 03ff398):

| Unit | Target | Fmax | Logic cells (COMB) | Estimate (LUTs) |
|---|---|---|---|---|
| Analysis bank, one antenna | 80 MHz | 107.7 MHz | 5,178 | 3,600 |
| Synthesis bank, one antenna | 80 MHz | 99.5 MHz | 6,068 | 3,600 |
| RFI flagger, all eight channels | 80 MHz | 93.6 MHz | 8,524 | 7,200 |
| Envelope beamformer | 80 MHz | 102.8 MHz | 8,479 | 7,000 |
| Trigger and event memory | 80 MHz | 105.3 MHz | 2,024 | 1,800 |
| Core registers | 80 MHz | 254.3 MHz | 768 | |
| Lane logic, one side | 180 MHz | 189.3 MHz | 2,545 | 1,800 |
| Host side | 166 MHz | 148.3 MHz | 6,145 | 2,600 |

## Known issues

Missed targets, failing tests and parts not yet built, each with its
reason:

1. **Routing does not finish.** The design places on all four seeds of
   `make pnr`, but after about two hours of routing each seed still had
   126,000 to 165,000 of its 330,600 arcs to route, and the runs were
   stopped. Congestion is spread over the whole
   device, because 90% of the logic cells and 97% of the block RAMs and
   multipliers are used (`runs/pnr-full.md`, attempt 2). There is
   therefore no routed fmax, hold result, worst-path report or bitstream,
   and the estimates after placement miss the core, lane and host clocks.
2. **Fill.** The design needs 90% of the logic cells, far above the
   two-thirds fill (55,760 cells) at which the requirements ask the core
   to close at 60 MHz, and every unit is above its estimate (table
   above). The area pass (`runs/area-pass.md`) took the pack from 96,410
   to 75,656 cells with exact outputs. The largest remaining units are
   the four synthesis banks (about 24,300 cells) and the four analysis
   banks (about 20,700), whose 16-point kernel products and butterflies
   carry 17 to 22-bit words, and the flagger and the beamformer (about
   8,500 each). Block RAM is at 202 of 208 and multipliers at 152 of
   156, so little logic can move into either.
3. **Host logic** reaches 148.3 MHz on seed 1 and 131.6 MHz on seed 2
   of its 166 MHz out-of-context target (`make ooc-host`). About a
   hundred endpoints fail, spread over the host side and mostly routing
   delay. The worst path runs from the event streamer's phase registers
   and its payload-length comparison into the transmit byte.
4. **Multiplier count.** The banks use 16 multipliers each, against 14
   in the architecture and 12 in the requirements' table, to save kernel
   logic. The total of 152 stays within the device's 156.
5. **Recovery is tested only at short time scales.** The top-level
   recovery cases (`make test-recovery`) stop one ADC's clock for 70 us,
   and the PPS edges in the outage are microseconds apart, because a
   real second cannot be simulated here. Filling in a missing second on
   the host clock across a real outage (review case S4) is covered by the
   host unit test only. After a core reset by
   `CONTROL`, station control retries its replay several times before the
   core is ready (about 80 ns apart), which works but is fragile.
6. **Trace capture and the SDRAM controller are not built.** The SDRAM
   pins are placed and idle and SDRAM reads answer 0. The design uses
   202 of 208 DP16KD, so the capture FIFO's four would fit, but its
   logic would not fit beside the present design at a routable fill.
7. **MDIO is not built.** The top level ties `phy_mdc` low.
8. **Pulsed-RFI default ratio.** At the reset ratio of 32/27 the detector
   flags about 2.0e-5 of frames per channel on Gaussian noise, about 28
   frames a second for a silicon station (`doc/derivations.py`), far
   above the rate in LFAA tile beamformer signal processing, §5.1. The
   veto is disabled by default.
9. **Release checks not yet in place:** the planted-bug runs in CI, line
   coverage of the testbenches, the smoke test on the synthesized netlist,
   the four-state Icarus run after reset at the top level, routed
   clock-crossing delays, the external interface timing budgets, the
   full-length Verilator runs at the stated event rates (design-review
   cases R9 and R10) and a packed bitstream of a placed design.
10. **Weaknesses found by reading and probes, not yet fixed:**
    - A burst write that loses the core part-way answers `core not
      ready` with its first words already executed, so a retry executes
      them again.
    - The event destination is read for every datagram, so a new session
      opened during an event takes over its remaining fragments.
    - The event header keeps only the last two PPS records, so an event
      read out more than one PPS after its trace starts carries the wrong
      second.
    - The RGMII receiver assumes that the PHY delays RXC.
    - Rounding ties after a negated twiddle part are not driven by the
      bank tests. A comparison of the quarter-wave twiddle lanes with the
      previous table on four million random inputs matched, but it is
      not in the repository.
    - The core-level and top-level benches use full 4,096-sample windows,
      because the core has no shorter window, and three lane skews per
      ADC.
    - The area pass was checked against the previous RTL cycle by cycle
      with benches outside the repository (`runs/area-pass.md`); only
      the committed unit, core and top-level tests are repeatable here.
    - One flagger serves all eight channels because the four analysis
      banks run in step. A simulation check in `station_core` stops a
      run in which they differ, and setting `FLAGGER_LANES` to 2 gives
      one flagger per antenna without that condition.
    - The trigger's alignment queue holds 48 items against a measured
      peak of 41 (unit bench) and 35 (core test). A longer beamformer
      pipeline would overflow it silently, and the occupancy probe of
      the benches reads a full queue as empty.
    - Some registers now have no reset where their value cannot reach an
      output before it is loaded (the time base's sample count, the
      pulse detector's serial state, two beamformer enables), so a
      four-state simulation shows them unknown after reset until their
      first load.
    - The time base reads the PPS tolerance setting one clock earlier in
      its spacing check than before, which matters only if a host write
      to the tolerance lands in those two clocks of a reacquisition.
