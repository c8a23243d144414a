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
coefficient tables and the specification's derived figures, proves the
carry-chain mapping, checks the global-buffer pass on small netlists,
synthesizes the whole design with yosys and packs it for the device with
nextpnr. It
needs verilator, iverilog, yosys, nextpnr-ecp5 and ecppack on the PATH and
Debian's python3-numpy, python3-scipy and python3-pytest, which `.ci/run`
installs.

Runs outside CI:

| Command | What it does |
|---|---|
| `make full` | Full-rate PPS and second-counter runs, the longer top-level cases, out-of-context runs |
| `make place` | Placement of seed 1 without routing, with the estimates and a placement picture |
| `make pnr` | Full-size place and route on eight seeds side by side (`PNR_SEEDS`), up to six hours per seed |
| `make model` | Murphi model checks (needs the rumur package) |

## Status

Figures below come from the runs that each line names. The tests passed
with `make -j5 test` on commit ec8695d and with CI's clean clone on the
final commit. The place-and-route records are `make pnr` at commits
ff34281 (attempt 6), a65fce5 (attempt 7) and ec8695d (attempt 8), each
with the netlist synthesized from its own commit (`runs/pnr-full.md`). The
out-of-context figures come from `make full`'s out-of-context targets on
commit f6bc071, except the host side, which is `make ooc-host` on commit
6581afd (`runs/area-pass.md` lists each unit's figures before and after
the area pass, `runs/carry-mapping.md` the carry mapping that followed it
and `runs/ooc-host.md` the host timing passes). The design is built at
full size: eight channels, 64 bins, 256-tap prototypes, eight beams, four
event buffers and the full clock rates.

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
- The whole design synthesizes, packs, places and routes: 70,714 of
  83,640 logic cells (84%), 61,429 flip-flops, 202 of 208 DP16KD and 152
  of 156 multipliers (attempt 8). Every port has its pin and I/O standard (122 ports, 12
  clocks constrained).
- The project's carry-chain mapping (`syn/ccu2c_alu_map.v`), which
  removed the 2,922 feed cells that nextpnr added to carry chains, is
  proved equal to yosys's `$alu` in 1,035 cases, and the proof finds
  counterexamples in a deliberately broken copy (`make test-alu-map`).
- Every clock and the three busiest flip-flop resets and enables (the
  core's event reset, its reset from the PLL lock and its sample enable,
  11,698 loads in all) are put on global networks by
  `syn/global_buffers.py`, and every seed of `make pnr` routes all 11
  buffers on global networks 0 to 10. The pass is checked on small
  netlists and the check rejects a broken copy
  (`make test-global-buffers`).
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
- Every core unit meets 80 MHz, the lane logic meets 180 MHz and the
  host side meets 166 MHz out of context (table below).

Place and route (`make pnr`, eight seeds side by side, `runs/pnr-full.md`).
Since commit 39d2f56 every clock and the core's three busiest resets and
enables sit on global networks, and every seed routes, in 38 to 119
minutes per seed; seed 2 of attempts 6 and 7 and seed 3 of attempt 8 were
stopped by hand while they reworked their last arcs. No seed meets every
clock yet (first known issue). The routed fmax of the committed seed 1
and the best of the routed seeds, clock by clock (the best figures of an
attempt can come from different seeds):

| Clock | Target | Attempt 6 (ff34281), seed 1 / best | Attempt 7 (a65fce5), seed 1 / best | Attempt 8 (ec8695d), seed 1 / best |
|---|---|---|---|---|
| core_clk | 60 MHz | 45.9 / 60.9 | 57.9 / 60.0 | 50.1 / 60.9 |
| lane_left | 135 MHz | 131.0 / 131.0 | 107.7 / 130.1 | 124.7 / 133.1 |
| lane_right | 135 MHz | 55.3 / 68.2 | 97.1 / 131.0 | 94.6 / 122.1 |
| host_clk | 125 MHz | 54.8 / 65.0 | 69.3 / 83.4 | 72.0 / 86.2 |
| rgmii_rxc | 125 MHz | 158.9 / 202.8 | 172.3 / 183.2 | 130.7 / 182.9 |

On attempt 8 the core clock meets 60 MHz on seed 4 (60.9 MHz), which also
reaches 133.1 and 111.6 MHz for the lane clocks and 86.2 MHz for the host
clock. The SDRAM clocks pass on every seed, and nextpnr reported no hold
violation on any routed seed. The worst paths are two-thirds routing or
more: in the core, the synthesis banks' kernels and twiddles and the
flagger; in the lane logic, control paths from the gearbox and training;
on the host clock, the event memory reads across the device. The routed
crossing of the left PPS decision bit into the right lane clock is 3.4 to
6.8 ns on attempt 8, under its 7.4 ns bound. Each run takes about
20 minutes of synthesis, packing and placement and 25 to 110 minutes of
routing per seed. The placements are in `runs/placement-ff34281.png`
(attempt 6, seed 1) and `runs/placement-ec8695d.png` (attempt 8).

Out of context (seed 1, `make full`'s out-of-context targets, commit
f6bc071; the logic cells are the packed TRELLIS_COMB count):

| Unit | Target | Fmax | Logic cells (COMB) | Estimate (LUTs) |
|---|---|---|---|---|
| Analysis bank, one antenna | 80 MHz | 103.9 MHz | 4,777 | 3,600 |
| Synthesis bank, one antenna | 80 MHz | 93.9 MHz | 5,675 | 3,600 |
| RFI flagger, all eight channels | 80 MHz | 92.8 MHz | 8,221 | 7,200 |
| Envelope beamformer | 80 MHz | 111.5 MHz | 7,438 | 7,000 |
| Trigger and event memory | 80 MHz | 101.4 MHz | 1,961 | 1,800 |
| Core registers | 80 MHz | 254.3 MHz | 768 | |
| Lane logic, one side | 180 MHz | 188.1 MHz | 2,383 | 1,800 |
| Host side (commit 6581afd) | 166 MHz | 174.8 MHz | 5,890 | 2,600 |

## Known issues

Missed targets, failing tests and parts not yet built, each with its
reason:

1. **Timing is not closed at full size.** Every seed of `make pnr` routes
   since the global buffers (attempts 6 to 8, `runs/pnr-full.md`), but no
   seed meets every clock, so the release rule is not met. The best
   seed of attempt 8 (commit ec8695d, seed 4) meets the core clock at
   60.9 MHz and reaches 133.1 and 111.6 MHz of 135 MHz for the lane
   clocks and 86.2 of 125 MHz for the host clock; the committed seed 1
   reaches 50.1 MHz on the core clock.
   The worst paths are two-thirds routing or more, because placement by
   wire length at 84% fill spreads each unit's logic over the device.
   Timing-driven placement, tried on four seeds of attempt 6's netlist,
   gave estimates no better (core clock 50.7 to 54.2 MHz) and routed more
   slowly, so it was stopped. The host clock's worst paths are the event
   memory reads, which cross the device between the event streamer and
   the event memories; each direction needs a pipeline register and one
   more host clock of read latency in the streamer, which was not done.
   Without a seed that meets every clock no bitstream was packed.
2. **Fill.** The design needs 84% of the logic cells (70,714 at commit
   ec8695d), far above the two-thirds fill (55,760 cells) at which the
   requirements ask the core to close at 60 MHz, and every unit is above
   its estimate (table above). The area pass (`runs/area-pass.md`) took
   the pack from 96,410 to 75,656 cells with exact outputs, and the carry
   mapping (`runs/carry-mapping.md`) to 70,664. The largest remaining
   units are the four synthesis banks (about 22,700 cells out of
   context) and the four analysis banks (about 19,100), whose 16-point
   kernel products and butterflies carry 17 to 22-bit words, and the
   flagger (8,221) and the beamformer (7,438). Carry cells are 41% of the
   logic cells. Block RAM is at 202 of 208 and multipliers at 152 of 156,
   so little logic can move into either.
3. **Block RAMs with the output register are mapped by hand.** The ECP5
   memory wrappers build every memory that sets `OUTPUT_REG` (the host's
   memories and the event memories) from DP16KD primitives, because
   yosys leaves that register in the fabric behind the block RAM's 5 ns
   clock-to-out. The pin use follows yosys's own block RAM mapping, and
   `tb_memories` (`make test-host`) checks the five shapes in use against
   the project's DP16KD model only, since no hardware was run. In the
   36-bit mode the low half of a read leaves on the write port, whose
   output register is also on; which port's clock and enable the device
   uses for that register was not established, and both are the same
   here. The host side meets 166 MHz out of context by 1.4 to 5.3% on
   seeds 1 to 3 (`runs/ooc-host.md`), and each seed ends on a different
   path, so the margin is thin.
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
   the four-state Icarus run after reset at the top level, a check of
   the routed clock-crossing delays against their bounds (the delays
   are listed for every seed in the run's `summary.md`), the external
   interface timing budgets, the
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
    - The carry-chain mapping is proved against yosys's CCU2C model, in
      which the generate LUT reads `INIT[3:0]` over `A` and `B`. The
      bit-0 form of even-width adders relies on that reading for `B`,
      which neither the stock mapping nor nextpnr's own feed cells use;
      no hardware was run here. `syn/release_cin.py` edits the netlist
      after the proof (it frees a CIN only where the cell's propagate
      LUT is zero, and unread COUTs), and that edit is checked by its
      own conditions, not by the proof.
    - The time base reads the PPS tolerance setting one clock earlier in
      its spacing check than before, which matters only if a host write
      to the tolerance lands in those two clocks of a reacquisition.
