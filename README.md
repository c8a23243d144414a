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
| `make pnr` | Full-size place and route on four seeds side by side |
| `make model` | Murphi model checks (needs the rumur package) |

## Status

Figures below come from a run of `.ci/run` in a clean clone of commit
8f487fa with an empty HOME, which passed in 599 s. The out-of-context
figures come from the unit records in `runs/`. Each was made on RTL that
is unchanged in that commit, except the host side, whose station control
changed in commit 551ed1a after its record (the flush is now held through
the replay). The design is built at full size: eight
channels, 64 bins, 256-tap prototypes, eight beams, four event buffers
and the full clock rates.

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
- The whole design synthesizes and packs, and every port has its pin and
  I/O standard (122 ports, 12 clocks constrained).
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

Out of context (seed 1, records in `runs/`):

| Unit | Target | Fmax | Logic cells (COMB) | Estimate (LUTs) |
|---|---|---|---|---|
| Analysis bank, one antenna | 80 MHz | 106.3 MHz | 6,623 | 3,600 |
| Synthesis bank, one antenna | 80 MHz | 93.9 MHz | 7,260 | 3,600 |
| RFI flagger, one channel | 80 MHz | 94.3 MHz | 1,507 | 900 |
| Envelope beamformer | 80 MHz | 84.2 MHz | 10,216 | 7,000 |
| Trigger and event memory | 80 MHz | 98.5 MHz | 1,914 | 1,800 |
| Lane logic, one side | 180 MHz | 160.5 MHz | 3,630 | 1,800 |
| Host side | 166 MHz | 134.8 MHz | 7,576 | 2,600 |

## Known issues

Missed targets, failing tests and parts not yet built, each with its
reason:

1. **The design does not fit the device.** After packing (commit 8f487fa)
   it needs 96,410 of the LFE5U-85F's 83,640 logic cells (115%), with
   206 of 208 DP16KD and 136 of 156 multipliers. An earlier netlist at
   124% could not be placed (`runs/pnr-full.md`, attempt 1), and place
   and route was not tried again. CI synthesizes in about nine minutes
   and packs, but cannot place. The exact fixed-point arithmetic of the banks and
   the flagger costs about twice the estimated logic, and block RAM is
   full, so logic cannot move into memory. No fmax, hold result or
   placement picture of the whole design exists yet, and the two-thirds
   fill target is far away.
2. **Lane logic** reaches 160.5 MHz (seed 1) and 162.3 MHz (seed 2) of
   its 180 MHz out-of-context target after the PPS latch fix. The best
   figure recorded before it was 168.4 MHz (`runs/ooc-lanes.md`).
3. **Host logic** reaches 134.8 MHz of its 166 MHz out-of-context target,
   which leaves only 8% over the 125 MHz host clock (`runs/ooc-host.md`).
4. **Area over the estimates** in every unit (table above).
5. **Recovery is tested only at short time scales.** The top-level
   recovery cases (`make test-recovery`) stop one ADC's clock for 70 us,
   and the PPS edges in the outage are microseconds apart, because a
   real second cannot be simulated here. Filling in a missing second on
   the host clock across a real outage (review case S4) is covered by the
   host unit test only. After a core reset by
   `CONTROL`, station control retries its replay several times before the
   core is ready (about 80 ns apart), which works but is fragile.
6. **Trace capture and the SDRAM controller are not built.** The SDRAM
   pins are placed and idle, SDRAM reads answer 0, and the capture FIFO's
   four block RAMs would not fit beside the present design.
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
10. **yosys-abc aborts during whole-design synthesis.** Since commit
    8f487fa, one ABC run asserts (`Lit >= 0`) in its `&mfs` pass after
    it has written its mapping. yosys only warns and uses that mapping,
    so the 96,410-cell pack figure comes from a netlist without that
    optimization. `syn/synth.sh` prints the abort in the CI output. The
    cause inside ABC was not looked into.
11. **Weaknesses found by reading and probes, not yet fixed:**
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
