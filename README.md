# Air-shower station prototype

This repository holds the pre-silicon prototype of the air-shower radio
station ASIC on a Lattice LFE5U-85F (speed grade 7, CABGA554). Eight
antenna channels are captured at 180 MS/s from two quad 12-bit LVDS ADCs,
channelized by a 128-point oversampled polyphase filter bank, cleaned of
narrowband RFI by a median-power flagger, rebuilt by a synthesis bank,
turned into Hilbert envelopes and summed into eight beams. A threshold on
any beam freezes a pre-trigger trace of all channels, which leaves the
station over gigabit Ethernet. Trace capture records 32 selectable probe
bits every core clock into a 64 MB SDR SDRAM, and the PHY is managed over
MDIO. The core (`rtl/core`) is the silicon RTL and runs here at 60 MHz,
one window of 4,096 samples per channel in three.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Behaviour, arithmetic, formats and derived figures |
| `doc/interface.rst` | Ports, pins, registers, packet formats, requests that meet |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the register protocol and buffer ownership |
| `doc/pins.rst` | Pin and bank plan, clock and reset plan, floorplan |
| `model/README.md`, `model/EVENTS.md` | Reference model and its readings of the specification |
| `runs/` | Records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl/core` | Station core (silicon RTL, no FPGA primitive) |
| `rtl/wrap` | Memory wrappers, generic and ECP5 |
| `rtl/shell`, `rtl/top` | Lane receivers, time base, speed bridge, clocks, trace capture and SDRAM controller, top level |
| `rtl/host` | Ethernet port, register bus, event streamer, station control, PHY management |
| `rtl/ecp5_models` | Simulation models of the ECP5 primitives used |
| `coeffs` | Filter coefficient generator and its generated tables |
| `model` | Bit-exact reference model (Python) and its unit tests |
| `formal/murphi` | Protocol models |
| `tb` | Unit, core-level and top-level testbenches, SDRAM and PHY models |
| `tests/cases` | Inputs the project writes for its checks (planted faults, report excerpts) |
| `constraints`, `syn`, `pnr` | LPF, synthesis and place-and-route scripts |

## Build and test

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It lints the whole design, runs the reference model's tests, the unit
testbenches (banks, flagger, backend, host, PHY management, SDRAM
controller, SDRAM model, lanes and time base), the core-level and
top-level testbenches (the main cases, recovery, resets of every clock
domain, trace capture and both RGMII delay modes), checks the coefficient
tables, the specification's derived figures, the constraints against the
clock plan and the port table, the carry-chain mapping, the global-buffer
pass and the place-and-route summary checks, plants the faults of
`tests/cases/planted_bugs.csv` in copies of the design and requires each
to be caught, synthesizes the whole design with yosys and packs it for
the device with nextpnr. It needs verilator, iverilog, yosys, nextpnr-ecp5
and ecppack on the PATH and Debian's python3-numpy, python3-scipy and
python3-pytest, which `.ci/run` installs.

Runs outside CI:

| Command | What it does |
|---|---|
| `make full` | Longer top-level, recovery and reset cases, full-rate PPS runs, out-of-context runs |
| `make sim-capture-rate` | 900 us of capture at 1.92 Gb/s on the whole top level |
| `make test-top-negative` | Breaks each top-level check and requires its case to fail |
| `make sim-rates` | Whole top level at full window length: 1,000 random and periodic events per second and the 48-bit wrap (about 67 minutes) |
| `make test-netlist` | A top-level case on the synthesized netlist with yosys's cell models (Verilator build about 15 minutes) |
| `make place` | Placement of seed 1 without routing, with the estimates and a placement picture |
| `make pnr` | Full-size place and route on eight seeds side by side (`PNR_SEEDS`); `PNR_FLOORPLAN=pnr/floorplan.py` adds the block RAM regions |
| `make model` | Murphi model checks (needs the rumur package) |

## Status

Figures below come from the runs that each line names. The test command
passed in CI's clean clone on commit 00d7609 (9 min 4 s; `.ci/run` with an empty HOME). The place-and-route
record of the complete design is attempt 9 of `runs/pnr-full.md`
(netlist of commit 4e7c45a). The design is built at full size: eight
channels, 64 bins, 256-tap prototypes, eight beams, four event buffers,
the 16M x 32 SDRAM and the full clock rates.

What is met:

- Every unit of the requirements is built and in the top level, trace
  capture with its SDRAM controller and PHY management included.
- The specification, interface and review documents cover every unit,
  and `make test-docs` checks the specification's derived figures against
  `doc/derivations.py`. The review table has the findings of the bank-area
  revision (A1 to A5).
- The bit-exact reference model passes its unit tests, written from the
  specification (187 passed and the expected failure of review case A4),
  including the revised bank arithmetic behind its switch.
- Every unit testbench passes against the model or its own reference:
  banks (four lanes per group, every hop's latency), flagger, backend,
  host, PHY management (29 frames checked bit by bit), SDRAM controller,
  and the SDRAM model, whose 24 bad command sequences are each caught by
  the timing rule they break.
- The top-level benches match the model byte for byte: 15 main cases
  (among them the burst across a core loss, the event destination and
  time for a held-back readout, the replay and hold level after a core
  reset, and stalled event buffers), 7 recovery cases, 4 trace-capture
  cases (capture stopped by a trigger and read back word for word, a read
  during capture, a start behind a readout and an SDRAM-domain reset), 7
  RGMII delay-mode cases and the CI set of the reset cases. The time from
  a lost ADC clock to the core hold is 1.95 us and from a lost lane lock
  0.08 us on each side, against one window (22.76 us).
- Each clock domain's reset has top-level cases alone, in mid-traffic
  and with an access in the first cycle after it ends. The core, both
  lane and the ADC-clock cases pass (`runs/resets-tb.md`); the host,
  receive and SDRAM outage cases are listed as known failures (see Known issues).
- Trace capture sustains 1.92 Gb/s: 54,536 words in 909 us on the whole
  top level with no overflow and every word equal to its probe word, 122
  refreshes and 228 row activations inside, 0.93% of SDRAM clocks in
  refresh and 1.00% in row changes (`make sim-capture-rate`, commit
  da53c0c, `runs/capture-rate.md`).
- The full-length rate runs at 1,000 events per second (`make sim-rates`,
  RTL of commit 35adeb2, `runs/rate-runs.md`): 200 periodic events with
  none lost and 20.8% of the link in use, and 210 random arrivals with 5
  lost exactly as the model's trigger rules predict and 19.9% of the
  link; the 48-bit sample count crosses its wrap with the windows still
  12,288 samples apart (review cases R9 and R10).
- The whole design synthesizes and packs: 67,503 of 83,640 logic cells
  (80.7%), 61,542 flip-flops, 206 of 208 DP16KD and 152 of 156
  multipliers (commit 4e7c45a). Every port has its pin and I/O standard
  (122 ports), and `make test-constraints` checks every clock and I/O
  standard of the LPF against the clock plan and the port table.
- CI plants the faults of `tests/cases/planted_bugs.csv` (a changed LPF
  clock, an inverted reset condition, a widened Gray-pointer
  synchronizer) in copies of the design and requires each to be caught
  (`make test-planted`); the host, model-revision and SDRAM benches have
  planted-fault targets of their own.
- Synthesis fails when yosys-abc aborts, `pnr/summary.py` fails a seed
  whose routed crossing exceeds its bound (`pnr/crossings.txt`, derived
  in `doc/spec.rst`) or whose report misses or retimes an LPF clock, and
  the left PPS decision bit is loaded on the right side once its
  synchronized level is high, so it needs only a held-bus bound.
- A four-state Icarus run of `station_top` shows no unknown control output
  in 5 us after the power-on resets (`make test-four-state`).
- Every core unit meets 80 MHz, the lane logic 180 MHz, the host side
  166 MHz and trace capture 133 MHz out of context (table below).

Place and route of the complete design (attempt 9, `runs/pnr-full.md`):
the complete design packs into 80.7% of the logic cells and places, but
none of its four seeds (and two more with the block RAM floorplan) had
finished routing after about 6,000 s, with 46,000 to 88,000 arcs left,
so it has no routed figure yet (see Known issues). The placement estimates
of the four seeds were 39 to 47 MHz for the core clock, 59 to 102 MHz for
the lane clocks, 47 to 77 MHz for the host clock and 57 to 74 MHz for the
SDRAM clock. The placement of the final netlist (commit 00d7609, seed 1)
is pictured in `runs/placement-00d7609.png`.

The earlier attempts routed the design without trace capture and PHY
management; their routed fmax of the committed seed 1 and of the best
seed:

| Clock | Target | Attempt 8 (ec8695d), seed 1 / best |
|---|---|---|
| core_clk | 60 MHz | 50.1 / 60.9 |
| lane_left | 135 MHz | 124.7 / 133.1 |
| lane_right | 135 MHz | 94.6 / 122.1 |
| host_clk | 125 MHz | 72.0 / 86.2 |
| rgmii_rxc | 125 MHz | 130.7 / 182.9 |

The shared-bank netlist of commit 6d97d97 routed the core clock at 50.1
and 50.3 MHz on seeds 1 and 4 (`runs/bank-sharing.md`).

Out of context (seed 1 unless named, packed TRELLIS_COMB count; each row
names its commit and record):

| Unit | Target | Fmax | Logic cells | Estimate (LUTs) | Commit, record |
|---|---|---|---|---|---|
| Analysis banks, group of four | 80 MHz | 109.2 MHz | 16,600 | 14,400 | 8a2bc8c, `runs/bank-sharing.md` |
| Synthesis banks, group of four | 80 MHz | 95.2 MHz | 19,615 | 14,400 | 6d97d97, `runs/bank-sharing.md` |
| RFI flagger, all eight channels | 80 MHz | 105.1 MHz | 8,257 | 7,200 | d2db8cf, `runs/ooc-core-paths.md` |
| Envelope beamformer | 80 MHz | 111.5 MHz | 7,438 | 7,000 | d2db8cf, `runs/ooc-core-paths.md` |
| Trigger and event memory | 80 MHz | 106.3 MHz | 2,012 | 1,800 | d2db8cf, `runs/ooc-core-paths.md` |
| Core registers | 80 MHz | 223.2 MHz | 840 | | d2db8cf, `runs/ooc-core-paths.md` |
| Lane logic, one side | 180 MHz | 195.9 MHz | 2,413 | 1,800 | 8a1ce80, `runs/ooc-lanes.md` |
| Host side, seeds 1 to 3 | 166 MHz | 168.4, 170.4, 168.3 MHz | 6,557 | 2,600 | 1981b85, `runs/ooc-host.md` |
| Trace capture, seeds 1 to 3 | 133 MHz | 156.3, 145.4, 144.2 MHz | 869 | 2,400 | 44840af, `runs/ooc-sdram.md` |

## Known issues

Missed targets, failing tests and parts not yet built, each with its
reason:

1. **Timing is not closed at full size.** No seed meets every clock, so the
   release rule is not met. The complete design of attempt 9 (commit
   4e7c45a, `runs/pnr-full.md`) placed on four seeds without and two with
   the floorplan, but none finished routing within the session (46,000
   to 88,000 arcs left after about 6,000 s), and the placement estimates
   were 39 to 47 MHz for the core clock, 59 to 102 MHz for the lane
   clocks, 47 to 77 MHz for the host clock and 57 to 74 MHz for the SDRAM
   clock. The last routed attempt (attempt 8, before trace capture and
   PHY management) met the core clock on one seed (60.9 MHz) and reached
   133.1 and 122.1 MHz for the lane clocks and 86.2 MHz for the host clock
   at best. The receive FIFO crossing from the host clock into
   `rgmii_rxc` was estimated at 8.48 ns against its 7.0 ns bound in an
   earlier placement, so `pnr/summary.py` is expected to fail seeds on it
   until that path is identified.
   The worst paths are mostly routing, because placement by wire length
   at 81% fill spreads each unit over the device. The block RAM
   floorplan (`doc/pins.rst`, section Floorplan) holds only the shell's
   block RAMs, because regions for logic cells stalled the static
   placer's legaliser at this fill; in three placements it sped up the
   left lane clock and slowed the right one, so it is off by default.
   Without a seed that meets every clock no bitstream was packed.
2. **Fill.** The complete design needs 67,503 of 83,640 logic cells
   (80.7%, `make pack` at commit 754846e), against the two-thirds fill
   (55,760 cells) at which the requirements ask the core to close at
   60 MHz. Sharing the sequencing, tables and tap ROMs of the banks saved
   about 5,600 cells (`runs/bank-sharing.md`); trace capture and PHY
   management added about 2,400. The revised bank arithmetic (split first
   pass and truncated products) is in the specification and the model
   only, with an estimated saving of about 5,800 cells that has not been
   built. The host side takes 6,559 cells against its estimate of 2,600,
   most of them in the register bus (about 1,060 LUTs and 910 flip-flops),
   the packet engine (about 1,050 LUTs and 1,100 flip-flops), the event
   streamer, the frame builder and the second counter's wide comparisons
   (read from a hierarchical synthesis of commit ea8da54); nothing was
   taken from them yet. The left lane logic packs into 2,345 cells and
   the right into 1,481, because the right side's PPS acceptance logic is
   unused and removed (`runs/ooc-lanes.md`).
3. **Revised bank arithmetic is not in the RTL.** `doc/spec.rst`
   (section Revised bank arithmetic) and the model (switch off by
   default) hold it, and `doc/design_review.rst` lists its review rows
   A1 to A5. Two are open: the 18-bit clip ahead of the inverse general
   rotation spreads an IFFT overflow to in-range outputs (A4, test
   `test_a4_split_clip_keeps_in_range_outputs` listed as an expected
   failure), and every kernel product must become shift-add terms because
   a multiplier cannot give the truncated product (A5). The truncated
   products raise the round-trip ripple on 60 LSB tones to 0.0056 to
   0.0075 dB (`runs/bank-arithmetic.md`). `coeffs/figures.py` wraps the
   round-trip taps at delays -63 to -1 to delays 385 to 447, so the
   specification's exact-arithmetic ripple (0.0046 dB) and alias level
   (-75.3 dB) are pessimistic; placed correctly they are 0.00005 dB and
   -75.9 dB. The generator was not corrected.
4. **Block RAMs with the output register are mapped by hand.** The ECP5
   memory wrappers build every memory that sets `OUTPUT_REG` from DP16KD
   primitives, because yosys leaves that register in the fabric behind
   the block RAM's 5 ns clock-to-out. `tb_memories` checks the shapes in
   use against the project's DP16KD model only, since no hardware was
   run. In the 36-bit mode the low half of a read leaves on the write
   port, whose output register is also on.
5. **Host side margins are thin.** The host side meets 166 MHz out of
   context on seeds 1 to 3 by 1.4 to 2.7% only (168.4, 170.4 and 168.3
   MHz, commit 1981b85, `runs/ooc-host.md`), each seed ending on a
   different routing-bound path, and changes that altered no behaviour
   have moved seeds below the target before. A packet-engine burst is now
   refused on a core-ready level one host clock older than before.
6. **Reset cases of the host, receive and SDRAM domains fail.** Seven
   top-level reset cases (three host resets by a stop of the 125 MHz
   oscillator, the RXC stop in a request and three SDRAM resets by a stop
   of the 100 MHz oscillator) passed on their own branch but fail on the
   integrated design, and are listed in `tb/top/known_reset_failures.txt`.
   In the host cases the frame armed for the receive release goes out
   late, probably because the PHY model now stays silent while the
   station holds `phy_reset_n` low after a host reset; the SDRAM cases
   see no restart of the SDRAM model although `make test-capture`'s own
   SDRAM reset case passes. The causes were not established.
   The RGMII receive domain has no reset of its own (it follows the host
   reset, and a stopped RXC resets nothing), and every lane reset also
   resets the core, so those two resets are not tested alone. Review
   finding R3 stays open until the listed reset cases pass
   (`runs/resets-tb.md`).
7. **Multiplier count.** The banks use 16 multipliers each, against 14
   in the architecture and 12 in the requirements' table. The total of
   152 stays within the device's 156.
8. **Recovery is tested only at short time scales.** The top-level
   recovery cases stop one ADC's clock for 70 us, and the PPS edges in
   the outage are microseconds apart; the held-back event case runs on a
   bench whose second is scaled to 100 us. Filling in a missing second on
   the host clock across a real outage is covered by the host unit test
   only. The ECP5 PLL model now drops LOCK when its reference stops.
9. **Trace capture.** The SDRAM I/O timing budget (`doc/spec.rst`,
   SDRAM I/O timing) uses assumed ECP5 and board delays. Readout takes
   one word per register access, about 140 ns a word (about 2.5 s for
   the whole SDRAM), and a read cut short by an SDRAM-domain reset is
   answered by the register bus's 8 us time-out. Probe set 14 flags a
   zero flagger output word, not the flagger's zeroing decision. The
   SDRAM model does not check the DQ handover between its tHZ and the
   controller's first write data and does not model power-down or self
   refresh. The capture start and stop handshake has no Murphi model.
10. **PHY management figures are assumed.** The start-up writes use the
   delay registers of an assumed PHY (page 0xD08, register 17 bit 8,
   register 21 bit 3, address 1), with a 10 ms reset and a 50 ms wait,
   until the board's PHY is chosen, and the top-level bench shortens the
   reset and the wait to 10 us. The aligned-RXC build assumes that 80
   DELAYF taps are about 2 ns, which was not established for the device.
   No routed timing budget of the RGMII pins exists. In simulation the
   pairing of an aligned build with a delaying PHY still exchanges
   registers, because the register models have no setup and hold
   window; only the capture check and MDIO_STATUS show it. The reference
   model refuses a burst that contains a busy MDIO_COMMAND as a whole,
   while the RTL keeps the words ahead of it executed.
11. **Pulsed-RFI ratio rests on its derivation.** The reset ratio is
   11/8, derived to meet the false-alarm probability of LFAA tile
   beamformer signal processing, §5.1 (7.4e-15 per channel and frame;
   1.8e-15 derived, `doc/derivations.py`). Simulation bounds the rate
   only below 1.5e-5 (194,048 model decisions). The veto is disabled by
   default.
12. **Failing top-level case.** The full-run case `4 ADC1 skew +1 bit
   uncalibrated` (`make sim-top-full`) fails: after the arming on bit 0,
   channels 4 to 7 of the event differ from the model. The cause is not
   yet found, and the case is listed in `tb/top/known_failures.txt`.
13. **Release checks not yet in place:** line coverage of the
   testbenches, the external interface budgets from a routed design and
   a packed bitstream of a placed design. The smoke test on the
   synthesized netlist (`make test-netlist`, outside CI because its
   Verilator build takes about 15 minutes) builds and runs but fails: the
   netlist never answers the first ARP request and its host reset is not
   seen to release (`runs/netlist-smoke.md`, listed in
   `tb/netlist/known_failures.txt`), so the check on an edited netlist
   was not run either. The four-state run covers the host and SDRAM
   domains for 5 us after the power-on resets, with the core still held
   while the lanes train. The full-length rate runs (`make sim-rates`,
   about 67 minutes) use a repeating noise pool and identical pulses on
   all channels, no PPS follows the arming, and the wrap case moves the
   sample count by a hierarchical write, because no port preloads it.
   The Murphi models (`make model`) were not rerun after the changes to
   station control and the burst rule, because rumur is not installed on
   this machine.
14. **Weaknesses found by reading and probes, not yet fixed:**
    - The header's N_pre is read from the host copy of PRETRIGGER when
      the event is sent, so a PRETRIGGER write while an event waits
      changes its header.
    - A filled-in second decided more than 2,048 samples after its
      expected count reaches the host after the freeze, so an event sent
      before then can carry the PPS before it.
    - The trigger's alignment queue holds 48 items against a measured
      peak of 41 (unit bench). Its depth is not derived from the
      beamformer latency; an overflow drops samples, counts them in
      ALIGN_LOST (core status 0x106) and stops a Verilator run.
    - The flagger, pulse-detector and register-read paths were pipelined
      and timed out of context only (`runs/ooc-core-paths.md`). Core
      status reads and writes now answer two core clocks after the
      request.
    - Rounding ties after a negated twiddle part are not driven by the
      bank tests.
    - Some registers have no reset where their value cannot reach an
      output before it is loaded (the time base's sample count, the pulse
      detector's serial state, two beamformer enables).
    - The carry-chain mapping is proved against yosys's CCU2C model, and
      the bit-0 form of even-width adders relies on its reading of
      `INIT[3:0]` for `B`; no hardware was run. `syn/release_cin.py`
      edits the netlist after the proof and is checked by its own
      conditions.
    - nextpnr reports one path per pair of clocks, so the crossing check
      of `pnr/summary.py` bounds each pair by its tightest crossing and
      cannot tell which crossing of a pair it measured.
    - The top-level monitors read internal names of the host side
      (`u_dut.u_host.hold`, `bridge_*`), and the core and SDRAM
      first-cycle accesses of the reset cases are forced onto the ports
      by the testbench at the release.
