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

This guide takes you from a checkout to a configured station. The details
are in the documents below.

| Document | Contents |
|---|---|
| `doc/spec.rst` | Behaviour, arithmetic, formats and derived figures |
| `doc/interface.rst` | Ports, registers, packet formats, requests that meet |
| `doc/pins.rst` | Pin and bank plan, clock and reset plan, floorplan |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the register protocol and buffer ownership |
| `model/README.md`, `model/EVENTS.md` | Reference model and its readings of the specification |
| `runs/` | Records of the runs that decided something |

| Folder | Contents |
|---|---|
| `rtl/core` | Station core (silicon RTL, no FPGA primitive) |
| `rtl/wrap` | Memory and multiplier wrappers, generic and ECP5 |
| `rtl/shell`, `rtl/top` | Lane receivers, time base, speed bridge, clocks and resets, trace capture and SDRAM controller, top level |
| `rtl/host` | Ethernet port, register bus, event streamer, station control, PHY management |
| `rtl/ecp5_models` | Simulation models of the ECP5 primitives used |
| `coeffs` | Filter coefficient generator and its generated tables |
| `model` | Bit-exact reference model (Python) and its unit tests |
| `formal/murphi` | Protocol models |
| `tb` | Unit, core-level and top-level testbenches, SDRAM and PHY models |
| `tests/cases` | Inputs the project writes for its checks (planted faults, report excerpts) |
| `constraints`, `syn`, `pnr` | LPF, synthesis and place-and-route scripts |

## Build and test

You need verilator, verilator_coverage, iverilog, vvp, yosys with its
built-in read_slang, yosys-abc, yosys-config, sby, nextpnr-ecp5, ecppack,
git and g++ on the PATH, and Debian's python3-numpy, python3-scipy and
python3-pytest. Build products go to `build/`, and synthesis, packing and
place and route skip a run whose inputs have not changed. Run the test
command, which CI runs through `.ci/run`:

```
make test
```

It lints the whole design, runs the reference model's tests, the unit
testbenches (banks, flagger, backend, host, PHY management, SDRAM
controller, SDRAM model, lanes and time base), the core-level and
top-level testbenches (the main cases, recovery, re-arming after close
losses and with an arming pending, resets of every clock domain, trace
capture and both RGMII delay modes), checks the coefficient
tables, the specification's derived figures, the constraints against the
clock plan and the port table, the carry-chain mapping, the global-buffer
pass and the place-and-route summary checks, plants the active faults of
`tests/cases/planted_bugs.csv` in copies of the design and requires each
to be named as a failed case by a bench that built (a lint warning, a
failed build or a crashed bench catches nothing), synthesizes the whole
design with yosys and packs it for the device with nextpnr. `.ci/run`
checks the tools before it starts and installs the Python packages, and
`CI_JOBS` sets its make jobs (all cores unless set). A single check runs
alone by its own target, for example `make test-docs` after you edit
`doc/spec.rst`.

Runs outside CI:

| Command | What it does |
|---|---|
| `make full` | Longer top-level, recovery, re-arm and reset cases, full-rate PPS runs, out-of-context runs |
| `make sim-capture-rate` | 900 us of capture at 1.92 Gb/s on the whole top level |
| `make test-top-negative` | Breaks each top-level check and requires its case to fail |
| `make sim-rates` | Whole top level at full window length: 1,000 random and periodic events per second and the 48-bit wrap (about 67 minutes) |
| `make test-netlist` | The port-only cases on the RTL and on a netlist synthesized with the bench's start-up times, with yosys's cell models (netlist build about 40 minutes); `make test-netlist-checks` and `make test-netlist-broken` show its checks failing on bad inputs |
| `make model` | Murphi model checks (needs the rumur package) |
| `make coverage` | Line coverage of the RTL by every bench, checked against 90% (about 22 minutes) |

## Place and route

`make synth` writes the netlist to `build/shell/syn/station_top.json`, and
`make pack` checks the pin plan against the device database
(`pnr/check_pins.py`) and packs the netlist with the LPF. Both are part
of `make test`.

`make place` places seed 1 without routing and prints nextpnr's
estimates and a placement picture
(`build/shell/place/placement.png`). It applies a floorplan only when you
name one, as in `make place PNR_FLOORPLAN=pnr/floorplan.py`.

`make pnr` synthesizes the design if needed, then places and routes it at
full size on the four seeds of `pnr/seeds.txt`, side by side with one core
each. The file names the release seed first and three others, so a clean
checkout routes the release run again.
On the present netlist (commit 856dc95, attempt 19 of `runs/pnr-full.md`)
seeds 3 and 5 routed in 4.4 and 4.7 hours, and seeds 11 and 18 had 28,379
and 39,405 arcs left when they were stopped after 4.3 hours of routing. Each seed is stopped after `PNR_SECONDS` (six hours by
default). The results go to
`build/shell/pnr`: for each seed its log, report, routed netlist
(`routed-SEED.json`) and run time, and for the run `summary.md` and
`placement.png`. These settings change the run:

| Variable | Effect |
|---|---|
| `PNR_SEEDS` | Seeds to route in place of `pnr/seeds.txt`, for a trial |
| `PNR_FLOORPLAN` | Floorplan file of placement regions, none by default (`pnr/floorplan.py` for the bands and strips) |
| `PNR_TMDRIV=1` | Timing-driven placement in place of placement by wire length |
| `PNR_ROUTER`, `PNR_THREADS` | nextpnr's router (router1 by default) and threads per seed |
| `PNR_SCREEN=1` | Places 16 seeds first and routes the four with the least wire |

`make pnr` places the design without regions. The floorplan of
`pnr/floorplan.py` binds every block RAM and multiplier to its unit's band
and holds the lane logic beside its ADC bank, and it refuses a region
filled above 85% of its sites, or one that catches no cell, before
placement starts (`doc/pins.rst`, Floorplan). With it, router1 routed a
tenth to a third as fast, and no seed finished (`runs/pnr-full.md`,
attempts 14 to 16). The scripts of single layout trials, which neither
`make pnr` nor CI runs, are in `pnr/trials`: the net span dump and the
lane regions alone, both run at commit 937699c with the netlist of
commit 72bf761 (attempts 15 and 16).

`pnr/summary.py` judges each seed from its routed report alone. A seed
passes when the log has a timing section after routing, every clock of
the LPF is timed at its LPF frequency and meets it, no timed clock lacks
an LPF constraint, no hold violation is reported, every global buffer
was given a network, every routed clock crossing has a bound in
`pnr/crossings.txt` and stays within it, and every I/O register reset is
released within half a period of its clock. The release rule needs the
release seed and one of the other three to pass, all four reported, and
the summary states whether it is met. `make pnr` fails when it is not.
`make test-pnr-summary` runs these checks on a small routed design with a
tight and a missing bound, an edited and a cut report, a late I/O reset,
the release seed left out and an overfull region, and requires each to
fail.

## Pack the bitstream

`make bitstream` packs the routed netlist of the release seed (the first
seed of `pnr/seeds.txt`, from `make pnr`) with ecppack into
`build/station-seedN.bit` and prints the bitstream's size and sha256. It
refuses a seed whose row in `build/shell/pnr/summary.md` is not PASS, or a
summary older than the routed netlist. `BITSTREAM_ALLOW_FAIL=1` packs such
a seed anyway, for a bench trial, into a file whose name ends in
`-not-released.bit`. Bitstreams are build products and are never
committed.

## Configure the station

The station answers at 192.168.1.10 (MAC 02:00:00:00:00:01) on UDP port
7000. Every request carries a session and a sequence number. The request
and response formats and every register are in `doc/interface.rst`.

After power-up the station starts itself. The host reset follows the lock
of the 125 MHz PLL. The PHY is held in reset for 10 ms, then the station
waits 50 ms and runs the PHY start-up writes (MDIO_STATUS bit 20 when
done). Each side's X2 gearing starts once its bit clock runs. Station
control trains both sides, waits for the core PLL, replays the core
settings (their reset values after power-up), empties the window buffers
and releases the core (STATUS bit 3, LED 1). The station is not yet
armed.

To take data:

1. Open a session (opcode 1) with a session number of your own, and read
   ID (0x0000, `OMNI`) and STATUS (0x0008). Bits 0 to 3 must be set.
2. Write the core settings at 0x0001_0000 + 4 x index: the beam
   thresholds (THRESHOLD, reset 0xFFFF), TRIGGER_CONTROL (bit 0 enable,
   bits 15..8 beam mask, reset 0, so no trigger), PRETRIGGER and the
   delays, and the flagger settings if the defaults do not suit. A write
   acts in the core at once, also mid-window, so write them before you
   arm.
3. Write PPS_SKEW (0x0104) with ADC1's frame skew against ADC0's,
   measured at the pins, plus FCO_DELAY_RIGHT (0x0284) less
   FCO_DELAY_LEFT (0x0280), all in bits and rounded to the nearest bit
   (`doc/spec.rst`, Arming and sample zero).
4. Arm with CONTROL (0x000C) bit 0. The station places sample zero at the
   first PPS after both sides have taken the arming, which while windows
   flow is up to one core read of a window (about 68 us) after the write.
   Wait for STATUS bits 4 (armed) and 5 (time base running).

A lost ADC clock or lane lock is recovered without you while
AUTO_RECOVERY is 1 (reset). RECOVERY_COUNT counts recoveries, and your
settings are written into the core again after each core reset.

## Read events

Events go to the host that opened the current session, at its IP and MAC
address and to the UDP port in EVENT_PORT (0x001C, reset 7001), from
port 7001. Each event of 24,600 bytes leaves as 17 datagrams with magic
0x4F45, the fragment index and count and the event number, which you
reassemble by fragment index. The event header gives the sample index of
trace sample 0, the trigger offset, the beam mask, the RFI frame mask and
the PPS second and latch (`doc/spec.rst`, Event format). Events wait in
the four event buffers while no session is open. EVENTS_SENT, EVENTS_LOST
and BUFFER_STATE (0x0300 to 0x0308) show the readout.

## Capture and read traces

1. Choose the probe set in PROBE_SELECT (core index 0x092, address
   0x0001_0248). The sets are listed in `doc/interface.rst`, Probe words.
2. Write CAPTURE_POST (0x0404), the words to keep after a trigger, and
   start with CAPTURE_CONTROL (0x0400) = 1, or 3 to stop by itself after
   the first accepted trigger and CAPTURE_POST further words. The SDRAM
   holds 2^24 words, 0.28 s, written circularly.
3. Stop with CAPTURE_CONTROL = 0, or wait for the stop on trigger, and
   poll CAPTURE_STATUS (0x0408) until bit 0 is clear. Bit 1 reports lost
   words (CAPTURE_OVERFLOWS), bit 3 a stop by the trigger.
4. Read CAPTURE_POINTER (0x040C) and CAPTURE_TRIGGER (0x0414). The newest
   word is at POINTER - 1, and the oldest at POINTER when bit 2 (wrapped)
   is set, else at 0. Read word n at 0x1000_0000 + 4n in reads of up to 256
   words. A read while capture runs is refused with `core not ready`.
   A read of 256 words is answered about 60 us after it reaches the
   station, 225 to 240 ns a word, so the whole SDRAM takes about 4 s.

## Status

Figures below come from the runs that each line names. The test command
passed on commit 856dc95, whose RTL and netlist attempt 19 routed, in a
clean clone with an empty HOME (`.ci/run` with three make jobs beside
twelve nextpnr runs, about 40 minutes, `runs/ci-856dc95.md`). The
commits after 856dc95 change documents, pnr/seeds.txt and runs/ only.
The seven station defects of `runs/station-defects.md` and both edge
moved defects of `runs/edge-moved.md` (the relation of the two sides, and
the pairing of each right edge with the left edge of its pulse) are
mended, each with a test that failed on the RTL before the mend. The
place-and-route record of the complete design is attempts 11 to 19 of
`runs/pnr-full.md`, and the routed figures of the present RTL are those
of attempt 19 (netlist of commit 856dc95). The design is built
at full size: eight channels, 64 bins, 256-tap prototypes, eight beams, four event buffers,
the 16M x 32 SDRAM and the full clock rates.

What is met:

- Every unit of the requirements is built and in the top level, trace
  capture with its SDRAM controller and PHY management included.
- The specification, interface and review documents cover every unit,
  and `make test-docs` checks the specification's derived figures against
  `doc/derivations.py`. The review table has the findings of the bank-area
  revision (A1 to A5), each with its covering test.
- The banks implement the revised arithmetic of `doc/spec.rst` (split
  first pass, truncated kernel and twiddle products, rounded restore,
  19-bit inverse operands without a clip), bit-exact against the model,
  which now takes it by default (`runs/bank-revision.md`,
  `runs/bank-products.md`). The reference model passes its 194 unit tests,
  written from the specification, the revision's planted faults among
  them.
- Every unit testbench passes against the model or its own reference:
  banks (four lanes per group, every hop's latency, 64 and 56 multipliers
  per group), the product units (23 forms against the model's products),
  15 bank vector cases (full scale, clipped quadrature, clipped IFFT,
  review vectors A1 and A4, restore gains, zeroed bins, odd-hop sign,
  noise, tones and rounding ties in both banks; 68 of 68 checks, with
  every clip counted against the model, latency 192 samples, noise floor
  0.176 LSB^2, `runs/bank-vectors.md`), the truncated kernel's
  multiplier form over every operand value with a proof that its sums
  split by operand (`runs/bank-products.md`),
  flagger, backend, host, PHY management, SDRAM controller, the SDRAM
  model (24 bad command sequences each caught by its timing rule), the
  ECP5 memory wrappers in every style, lanes and time base.
- The top-level benches match the model byte for byte: 15 main cases
  (19 and 25 core-level checks in the full run, `make sim-top-full` on
  the RTL of commit a438f60), 7
  recovery cases, 4 trace-capture cases, 7 RGMII delay-mode cases and the
  reset cases. The full-run skew cases pass, the uncalibrated one-bit
  case included, since the model takes the right side's sample zero from
  the boundary nearest the left one as the RTL does (`runs/top-tb.md`).
  The time from a lost ADC clock to the core hold is 1.95 us and from a
  lost lane lock 0.08 us on each side, against one window (22.76 us).
- Each clock domain's reset has top-level cases alone, in mid-traffic
  and with an access in the first cycle after it ends, and all 21 cases
  of `make sim-resets-full` pass (`runs/resets-tb.md`, review finding R3
  passed, and again on the RTL of commit a438f60).
- The netlist smoke test drives and watches the station at its ports
  only, and both its cases (register access, start-up MDIO writes, an
  event against the model, a core reset and the access after it) pass on
  the RTL and on a synthesized netlist (`make test-netlist`, commit
  cf4434b, `runs/netlist-smoke.md`); `make test-netlist-broken` and
  `make test-netlist-checks` show its checks failing on bad inputs.
- The testbenches cover 93.0% of the design RTL lines (4,387 of 4,718,
  `make coverage` on commit 7c62f80, whose RTL equals that of 3bb8895;
  93.3% on the RTL of ae60b2d, `runs/coverage.md`). The ECP5 simulation
  models are reported apart.
- The Murphi models pass (`make model`, 19 of 19 cases, planted rules
  and faults caught, rumur 2025.02.02, commit ae60b2d).
- Trace capture sustains 1.92 Gb/s: 54,536 words in 909 us on the whole
  top level with no overflow and every word equal to its probe word, 122
  refreshes and 228 row activations inside, 0.93% of SDRAM clocks in
  refresh and 1.00% in row changes (`make sim-capture-rate`, commit
  da53c0c, and the same figures at commit 774466f on the revised banks,
  `runs/capture-rate.md`).
- The full-length rate runs at 1,000 events per second (`make sim-rates`,
  RTL of commit 35adeb2, passed again on commit f5da9d0, `runs/rate-runs.md`): 200 periodic events with
  none lost and 20.8% of the link in use, and 210 random arrivals with 5
  lost exactly as the model's trigger rules predict and 19.9% of the
  link; the 48-bit sample count crosses its wrap with the windows still
  12,288 samples apart (review cases R9 and R10).
- The whole design synthesizes and packs: 64,618 of 83,640 logic cells
  (77.3%), 61,805 flip-flops, 206 of 208 DP16KD and 144 of 156
  multipliers (commit 856dc95, `make test`). Every port has its pin and
  I/O standard (122 ports), and `make test-constraints` checks every clock and I/O
  standard of the LPF against the clock plan and the port table.
- The complete design places and routes at full size: five seeds of
  attempt 11, three of attempt 12 and one of attempt 13 routed, with no
  hold violation reported (`runs/pnr-full.md`). Timing is not met (Known
  issues). Attempt 13 (seed 9, RTL of 1d334bc) is the first routed at
  the real targets with the seeds then named in `pnr/seeds.txt`; its SDRAM
  clock meets 100 MHz (110.7 MHz), and every failing endpoint is listed
  by unit and kind (`runs/pnr-attempt13-endpoints.md`, `pnr/endpoints.py`).
  No seed of attempts 14 to 17, the netlists of the timing-closure rules,
  finished routing. On the netlist of commit 5a49e12 (attempt 18) seeds
  11, 5 and 18 routed, and seed 11 met the core clock at 60.5 MHz, with
  the SDRAM, RGMII and output clocks (`runs/pnr-attempt18-summary.md`).
  On the present netlist (commit 856dc95, attempt 19) seeds 3 and 5
  routed, and seed 5 meets the SDRAM clock (102.9 MHz) but neither meets
  the core clock (47.8 and 57.0 MHz)
  (`runs/pnr-attempt19-summary.md`).
- The RTL rules of the timing-closure revision are in (commit 7186db4):
  every bank and flagger multiplier behind `mult_reg` with the MULT18X18D
  input and output registers (`make test-mult18x18d`, `make ooc-mult-reg`
  shows no path through the block), kept per-bank and per-lane copies of
  shared operands (1,452 flip-flops in the bank groups, 880 in the
  flagger), registered status counter enables and host writes, lane
  settings held in the host side, the capture's stop from one kept
  register, reset trees with a kept equal-depth copy per unit asserted
  from the raw request (`make test-reset-copies`), RGMII and SDRAM clock
  DDR registers without reset, and the X2 gearing start-up with its lock
  time-out (`make test-gearing`). Review rows C1 to C5 are in
  `doc/design_review.rst` with their tests. Since then the event memory
  read address is registered in a kept copy per channel memory
  (`make test-event-copies`), and the stage E commutator select has a
  kept copy per lane and the tap ROMs a registered read ahead of the bank
  copies (`make test-banks-dsp`, `runs/core-paths-2.md`).
- Each external interface has a timing budget in `doc/spec.rst`
  (External interface timing) with every figure marked as routed, data
  sheet, assumed or computed, printed by `pnr/io_timing.py` from a routed
  seed (`make test-io-timing` shows its failures). Its routed rows come
  from attempt 18, seed 11 (netlist of commit 5a49e12, before the PPS
  edge table), which does not meet its host and lane clocks. They were
  not printed again from attempt 19.
  `make bitstream` packs the release seed's routed netlist and refuses a
  seed that did not pass the summary.
- CI plants the faults of `tests/cases/planted_bugs.csv` in copies of
  the design (`make test-planted`). A row counts as caught only when its
  bench builds and the bench's own verdict names a failed case; rows 1
  (an LPF clock), 2, 4 and 5 are caught by benches, row 3 (a widened
  Gray pointer) is equivalent and caught by lint only, and row 6 is left
  because its bench does not build. The host, model-revision, engine, product,
  bank-vector and SDRAM benches have planted-fault targets of their own.
- Synthesis fails when yosys-abc aborts, `pnr/summary.py` fails a seed
  without a routed timing report, with an I/O register reset released
  later than half its clock's period, or whose routed crossing exceeds its bound (`pnr/crossings.txt`, derived
  in `doc/spec.rst`) or whose report misses or retimes an LPF clock, and
  the left PPS decision bit is loaded on the right side once its
  synchronized level is high, so it needs only a held-bus bound. The
  right side reads each entry of the PPS edge table 26 to 40 of its clocks
  after the left side wrote it, and a Verilator check in the table stops
  a run that reads one within 4 or after 56 (`runs/edge-moved.md`).
- A four-state Icarus run of `station_top` shows no unknown control output
  until 5 us after the core leaves its hold, 279.3 us after power-up
  (`make test-four-state`).
- Every core unit meets 80 MHz, the lane logic 180 MHz and trace capture
  133 MHz out of context, and the host side 166 MHz on two of three seeds
  (table below). With the closure RTL (seed 1 unless stated) the analysis
  group reaches 80.8 MHz (88.0, 99.0 and 102.3 on seeds 1 to 3 with the
  stage E select copies, `runs/core-paths-2.md`), the synthesis group
  90.6 (95.3, 91.8 and 81.2 with them), the flagger 109.1,
  105.6 and 112.5 on seeds 1 to 3, the lanes 191.8, trace capture 172.2
  and the host side 165.4 of 166 MHz (`runs/mult-wrapper.md`,
  `runs/ooc-flagger-leaves.md`, the lane, host and capture figures from
  `make ooc-lanes`, `make ooc-host` and `make ooc-sdram` at commit 3c22426). The trace capture's stop decision and the SDRAM
  controller's accept come from registers, proved equivalent to the
  previous logic (`make formal-capture-equiv`, `runs/ooc-sdram.md`).

Place and route of the complete design (`runs/pnr-full.md`, attempts 11
to 19). Attempt 19 (netlist and RTL of commit 856dc95, the PPS edge
table, 64,618 logic cells) placed and routed the four seeds of
`pnr/seeds.txt` and eight more side by side, without regions.
Seeds 3 and 5 routed in 15,965 and 16,987 s (seed 5 with its time-out
held off), and seeds 11 and 18 were stopped with 28,379 and 39,405 arcs
left. The routed figures, in MHz:

| Clock | Target | Seed 3 | Seed 5 |
|---|---|---|---|
| core_clk | 60 | 47.8 | 57.0 |
| lane_left | 135 | 85.9 | 109.0 |
| lane_right | 135 | 82.0 | 84.2 |
| host_clk | 125 | 68.2 | 60.1 |
| sdram_clk_core | 100 | 99.7 | 102.9 |
| rgmii_rxc | 125 | 145.1 | 156.2 |

No hold violation was reported. The summary fails both seeds on the core,
host and lane clocks, seed 3 on the SDRAM clock too, and both on the
crossing from the host clock into the DCO beat detectors (9.26 ns into
`adc0_dco_p` on seed 3, 14.40 and 10.06 ns into `adc0_dco_p` and
`adc1_dco_p` on seed 5, against 8.00 ns), and passes every other
crossing and I/O register reset; the edge table's crossing into the right
lane clock is 2.31 and 1.60 ns against 13.8 ns (`runs/pnr-attempt19-summary.md`,
placement of seed 3 in `runs/placement-856dc95-seed3.png`).
`pnr/seeds.txt` now names seed 3 first, then seeds 5, 11 and 18.

Attempt 18 (netlist and RTL of commit 5a49e12, 64,368 logic
cells) placed and routed twelve seeds side by side at the real targets,
without regions. Seeds 11 and 5 routed in 15,194 and 12,686 s, and the
others were stopped or had not routed after 15,000 s. A second run of
the same netlist placed and routed seeds 3 and 13 again with ten more
seeds; seed 18 routed in 16,703 s, the others were stopped, and
`pnr/seeds.txt` then named seeds 11, 5, 18 and 3 (seed 3 had 39,366 arcs
left when stopped). The routed figures, in MHz:

| Clock | Target | Seed 11 | Seed 5 | Seed 18 |
|---|---|---|---|---|
| core_clk | 60 | 60.5 | 57.7 | 59.3 |
| lane_left | 135 | 112.9 | 104.1 | 88.0 |
| lane_right | 135 | 112.8 | 115.0 | 105.9 |
| host_clk | 125 | 55.0 | 84.4 | 78.8 |
| sdram_clk_core | 100 | 107.5 | 101.8 | 111.6 |
| rgmii_rxc | 125 | 180.8 | 141.6 | 152.4 |

No hold violation was reported. The summary fails all three seeds on the
host and lane clocks, seeds 5 and 18 on the core clock too, and all three
on the crossing from the host clock into the DCO beat detectors (15.14
and 11.08 ns into `adc0_dco_p` on seeds 11 and 5, 12.23 ns into
`adc1_dco_p` on seed 18, against 8.00 ns), whose
reset comes from the host reset leaf 0, and passes every other crossing
and I/O register reset (`runs/pnr-attempt18-summary.md`, failing
endpoints in `runs/pnr-attempt18-endpoints.md`, placement of seed 11 in
`runs/placement-5a49e12-seed11.png`).

Attempt 13 (netlist of commit a75ac9f, RTL of 1d334bc, 61,818 logic
cells) placed and routed the seeds then named in `pnr/seeds.txt` at the real
targets; seed 9 routed in 13,780 s and reaches 50.4, 98.3, 101.2, 86.8
and 110.7 MHz for the core, left and right lane, host and SDRAM clocks,
146.4 MHz for the RGMII receive clock. The complete design routes with
no hold violation reported, and seed 9 meets the SDRAM clock, but no
seed meets the core, lane or host clock, and the summary fails seed 9 on
the crossing from `host_clk` into `rgmii_rxc` (7.38 ns against its bound
of 7.00 ns) and on the RGMII transmit registers' reset release. Attempt
11 (netlist of commit 774466f, RTL of 3bb8895, 61,733 logic cells)
routed seeds 2, 6, 12, 13 and 3 in 4,802 to 14,621 s of routing. Attempt
12 (RTL of commit a438f60, its worst paths pipelined, 61,820 logic
cells) placed 16 seeds, ranked them by wire length and routed the four
with the least. Seeds 2, 9 and 13 routed in 5,569 to 8,535 s of routing,
and seed 4 was stopped unrouted. The routed figures, in MHz:

| Clock | Target | Attempt 11, seeds 2 / 6 / 12 / 13 / 3 | Attempt 12, seeds 2 / 9 / 13 |
|---|---|---|---|
| core_clk | 60 | 43.7 / 46.0 / 46.8 / 49.3 / 42.2 | 49.6 / 48.6 / 50.4 |
| lane_left | 135 | 97.5 / 85.6 / 85.5 / 65.9 / 111.9 | 98.2 / 90.9 / 116.6 |
| lane_right | 135 | 90.8 / 107.6 / 102.7 / 126.8 / 80.4 | 94.6 / 87.6 / 95.0 |
| host_clk | 125 | 70.8 / 63.8 / 65.7 / 64.1 / 78.3 | 77.4 / 71.5 / 84.4 |
| sdram_clk_core | 100 | 65.3 / 74.6 / 61.7 / 72.7 / 72.0 | 91.9 / 87.0 / 86.3 |
| rgmii_rxc | 125 | 169.1 / 176.3 / 163.3 / 166.3 / 157.4 | 175.2 / 180.9 / 187.9 |

Attempt 12's seeds were routed from their placed netlists, a run in which
nextpnr dropped the LPF's clock targets and timed every clock at 12 MHz.
Their figures are nextpnr's maximum frequencies, compared with the
targets here by hand, on routes whose arc order followed 12 MHz budgets,
and `pnr/summary.py` fails them on its clock check. `make pnr` now
places and routes each chosen seed in one run. The placements are
pictured in `runs/placement-3bb8895-seed2.png` (attempt 11,
seed 2) and `runs/placement-a438f60-seed2.png` (attempt 12, seed 2).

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

Out of context (seed 1 unless named, packed TRELLIS_COMB count; each row
names its commit and record):

| Unit | Target | Fmax | Logic cells | Estimate (LUTs) | Commit, record |
|---|---|---|---|---|---|
| Analysis banks, group of four | 80 MHz | 85.9, 92.6, 86.8 MHz (93.6, 91.8, 92.4 with one shared tap register) | 14,619 | 14,400 | be7823d, `runs/bank-revision.md` |
| Synthesis banks, group of four | 80 MHz | 93.1 MHz (99.3, 104.3, 92.5 at fa3f3b3) | 17,076 | 14,400 | be7823d, `runs/bank-revision.md` |
| RFI flagger, all eight channels | 80 MHz | 101.3, 108.2 MHz | 7,895 | 7,200 | 0aec06f, `runs/ooc-flagger.md` |
| Envelope beamformer | 80 MHz | 108.6, 97.4 MHz | 7,196 | 7,000 | 0aec06f, `runs/ooc-core-paths.md` |
| Trigger and event memory | 80 MHz | 106.3 MHz | 2,012 | 1,800 | d2db8cf, `runs/ooc-core-paths.md` |
| Core registers | 80 MHz | 223.2 MHz | 840 | | d2db8cf, `runs/ooc-core-paths.md` |
| Lane logic, one side | 180 MHz | 195.9 MHz | 2,413 | 1,800 | 8a1ce80, `runs/ooc-lanes.md` |
| Host side, seeds 1 to 3 | 166 MHz | 166.1, 170.2, 159.7 MHz | 5,683 | 2,600 | 3e63ffe, `runs/ooc-host.md` |
| Trace capture, seeds 1 to 3 | 133 MHz | 171.1, 181.3, 179.3 MHz | 920 | 2,400 | f96a61a, `runs/ooc-sdram.md` |

## Known issues

Missed targets, failing tests and parts not yet built, each with its
reason:

1. **Timing is not closed at full size.** No routed seed meets every
   clock, so the release rule is not met and no bitstream was packed.
   On the present netlist (commit 856dc95, attempt 19, 64,618 logic
   cells, `runs/pnr-full.md`) seed 3 reaches 47.8 MHz for the core clock,
   85.9 and 82.0 for the lanes, 68.2 for the host clock and 99.7 for the
   SDRAM clock, and fails the crossing into `adc0_dco_p` (9.26 ns).
   Seed 5 reaches 57.0 MHz for the core clock, 109.0 and 84.2 for the
   lanes and 60.1 for the host clock, meets the SDRAM clock (102.9 MHz)
   and fails the crossings into both DCO beat detectors (14.40 and
   10.06 ns). Seeds 11 and 18 did not route within the run's time.
   On the netlist of commit 5a49e12 (attempt 18, 64,368 logic cells),
   seed 11 met the core clock (60.5 MHz), the
   SDRAM clock (107.5 of 100 MHz), the RGMII receive clock and the two
   output clocks, but reached 112.9 and 112.8 MHz for the lane clocks
   (135) and 55.0 MHz for the host clock (125). Seed 5 reached 57.7 MHz
   for the core clock, 104.1 and 115.0 for the lanes and 84.4 for the
   host clock. Nearly all of the host clock's failing endpoints are the
   LSR loads of the host reset leaves: one net of leaf 0 has 944 loads
   spread over the device and alone takes 17.15 ns of routing on seed 11.
   The same leaf resets the DCO beat detectors, so the summary fails
   both seeds on the crossing from the host clock into `adc0_dco_p` and
   `adc1_dco_p` (15.14 and 8.57 ns on seed 11, 11.08 and 8.70 ns on
   seed 5, against 8.00 ns). The lanes fail on their own enables and
   resets by 1.3 to 2.2 ns (`runs/pnr-attempt18-endpoints.md`).
   Seed 18 reaches 59.3 MHz for the core clock, 88.0 and 105.9 for the
   lanes and 78.8 for the host clock, and fails the crossing into
   `adc1_dco_p` (12.23 ns); its left lanes fail on clock enables inside
   the lane logic by up to 3.96 ns. nextpnr reported no hold violation on
   either netlist. Of twenty seeds placed and routed on attempt 18's
   netlist three routed, in 12,686 to 16,703 s, and of twelve on the
   present one, two routed, in 15,965 and 16,987 s. Routing takes 3.3 to 4.6 hours on the seeds
   that routed and more than 4.3 hours on the others at this fill without
   regions. With the floorplan of bands and strips (attempts 14 to 16)
   router1 routed at a tenth to a third of the free placement's rate,
   and router2 stalls at 41,000 to 50,000 overused wires with and
   without it (attempts 15 and 17). Out of context the synthesis group
   is limited by its shared stage D select (81.2 to 95.3 MHz on three
   seeds, target 80).
2. **Fill.** The complete design needs 64,618 of 83,640 logic cells
   (77.3%, commit 856dc95, `make test`'s `pack`) with the registers and
   kept copies of the timing-closure rules, and needed 61,818 (73.9%, commit 29f4bda)
   before them, against the two-thirds fill (55,760 cells) at
   which the requirements ask the core to close at 60 MHz. The revised
   bank arithmetic saved 4,406 cells, the host area pass 874 out of
   context and the flagger and beamformer pass 604. The host side takes
   5,683 cells against its estimate of 2,600, spread over structures that
   the fixed protocol and register formats size (`runs/ooc-host.md`). The
   flagger (7,895) and beamformer (7,196) are above their estimates of
   7,200 and 7,000; most of the rest is specified arithmetic and 4-to-1
   multiplexers that take two LUT4 each (`runs/ooc-flagger.md`,
   `runs/ooc-core-paths.md`). The bank groups take 31,735 against 28,800.
3. **Revised bank arithmetic, remaining points.** The truncated products
   raise the round-trip ripple measured on 60 LSB tones to 0.0056 to
   0.0075 dB, against 0.0029 to 0.0045 dB for the replaced arithmetic and
   the 0.0046 dB that the specification stated for exact arithmetic
   before `coeffs/figures.py` placed the round trip's early taps
   correctly (0.00005 dB now; `runs/bank-arithmetic.md`, rerun with the
   RTL's arithmetic at commit ec59523 with the same figures). The analysis group reaches
   only 92 MHz out of context, limited by shared twiddle and kernel
   operands that drive four lanes. The multiplier-block corrections of
   the truncated general kernel are proved for every operand pair at
   every index (`make test-banks-products-proof`, `runs/bank-products.md`):
   simulation covers every operand value of each term, and yosys with ABC
   proves that the sums split into those terms, with the index held
   constant, so the lane's alignment while the index changes rests on
   simulation. The bank vectors (`runs/bank-vectors.md`) count the clips
   at all six clip points against the model, drive exact rounding ties
   from ADC codes at the filter, the four truncated FFT products, the
   stored bins and the restore, and fit the restore gain of groups with
   r = 7 within 0.55%. The clipped quadrature case reaches |Y| 38,995.5,
   the largest that ADC codes allow, against the width table's 46,318,
   which needs every filter output at 2047. No vector drives a tie of
   the overlap-add rounding, the review's A1 vector is clipped at the
   twiddle in both arithmetics, and the new checks were not run on the
   replaced RTL.
4. **Block RAMs with the output register are mapped by hand.** The ECP5
   memory wrappers build every memory that sets `OUTPUT_REG` from DP16KD
   primitives, because yosys leaves that register in the fabric behind
   the block RAM's 5 ns clock-to-out. The wrappers are checked against
   the project's DP16KD model only (`tb_memories`, `tb_memory_styles`),
   since no hardware was run. In the 36-bit mode the low half of a read
   leaves on the write port, whose output register is also on.
5. **Host side margins are thin.** Out of context the host side meets
   166 MHz on seeds 1 and 2 only (166.1 and 170.2 MHz); seed 3 reaches
   159.7 MHz on a routing-bound path from the frame builder's step count
   into a gated header byte register (commit 3e63ffe, `runs/ooc-host.md`).
   The gated read and header registers have no reset and are unknown for
   one host clock after power-up, before any request can read them.
6. **Resets not tested alone.** The RGMII receive domain has no reset of
   its own (it follows the host reset, and a stopped RXC resets nothing),
   and every lane reset comes with a core reset or is followed by one
   within a window (`doc/spec.rst`, Lane reset), so neither is tested
   alone. After a host reset the first-cycle receive frame is driven past
   the PHY reset that the station holds, so the PHY's silence in reset is
   taken from the specification.
7. **Multiplier count.** An analysis bank uses 16 multipliers and a
   synthesis bank 14, 144 in the design, against 14 in the architecture
   and 12 in the requirements' table for the analysis banks. The total
   stays within the device's 156.
8. **Recovery is tested only at short time scales.** The top-level
   recovery cases stop one ADC's clock for 70 us, and the PPS edges in
   the outage are microseconds apart; the held-back event case runs on a
   bench whose second is scaled to 100 us. Filling in a missing second on
   the host clock across a real outage is covered by the host unit test
   only.
9. **Trace capture.** The SDRAM I/O timing budget (`doc/spec.rst`, SDRAM
   I/O timing) uses assumed ECP5 and board delays. Readout crosses into
   the SDRAM clock one word at a time, so a whole SDRAM takes seconds to
   read (Capture and read traces, step 4). A read cut short
   by an SDRAM-domain reset is answered by the register bus's 8 us time-out.
   Probe set 14 flags a zero flagger output word, not the flagger's
   zeroing decision. The SDRAM model does not check the DQ handover
   between its tHZ and the controller's first write data and does not
   model power-down or self refresh. The capture start and stop handshake
   has no Murphi model.
10. **RGMII receive delays disagree with the interface budget.** With
   RXC assumed 0.5 to 1.5 ns behind its data through the primary network,
   the budget (`doc/spec.rst`, External interface timing) leaves -0.71 ns
   of hold in the delayed build, which takes no input delay, and -0.21 ns
   in the aligned build's 80 DELAYF steps, and asks for 37 and 117 steps.
   Those settings were tried (commit 201b7f5): the top-level PHY cases
   passed with a PHY model that times RXC 1.0 ns behind its pin, but a
   DELAYF in the delayed build's path, at 37 steps or at 0, made ten
   event cases of the host unit testbench fail (an event header byte off
   by 5), the cause was not found, and the change was reverted (cb76a27).
   The insertion delay and the DELAYF step are assumed, so the settings
   must be confirmed on a board in any case.
   **PHY management figures are assumed.** The start-up writes use the
   delay registers of an assumed PHY (page 0xD08, register 17 bit 8,
   register 21 bit 3, address 1), with a 10 ms reset and a 50 ms wait,
   until the board's PHY is chosen, and the top-level bench shortens the
   reset and the wait to 10 us. The aligned-RXC build assumes that 80
   DELAYF taps are about 2 ns, which was not established for the device.
   No routed timing budget of the RGMII pins exists. The PHY model stops
   a run whose received data change within a setup or hold window of 1 ns
   at the input registers, from its own delay mode and the build's input
   delay (2 ns of DELAYF in the aligned build). The windows are assumed
   figures. The reference model refuses a burst that contains a busy
   MDIO_COMMAND as a whole, while the RTL keeps the words ahead of it
   executed.
11. **Pulsed-RFI ratio rests on its derivation.** The reset ratio is
   11/8, derived to meet the false-alarm probability of LFAA tile
   beamformer signal processing, §5.1 (7.4e-15 per channel and frame;
   1.8e-15 derived, `doc/derivations.py`). Simulation bounds the rate
   only below 1.5e-5 (194,048 model decisions). The veto is disabled by
   default.
12. **ADC1 skew beyond one bit needs `PPS_SKEW`.** If more than one bit
   (1.85 ns) of skew is left after the skew register, channels 4 to 7 are
   placed one sample off and no flag shows it. The register must carry
   the trained delays as well as the skew at the pins (Configure the
   station, step 3), and a recovery arms again with it as it stands. No
   testbench covers this case.
13. **Release checks not yet in place:** the external interface budgets
   carry the routed rows of attempt 18, seed 11, which does not meet its
   host and lane clocks, from the netlist before the PPS edge table (not
   printed again from attempt 19), and `make bitstream` has packed no release
   bitstream, since no seed meets its clocks (a trial with
   `BITSTREAM_ALLOW_FAIL=1` on attempt 13's seed 9 gave 2,405,233 bytes
   in 117 s). nextpnr gives no delay along a primary or edge clock network
   or between a pin and its I/O register, so those rows of every budget are
   assumed. The netlist smoke test now
   drives and watches the station at its ports only, and both its cases
   pass on the RTL and on the netlist (`make test-netlist` on commit
   cf4434b, `runs/netlist-smoke.md`): register access, the start-up MDIO
   writes on the pins, an event readout, a core reset through CONTROL
   and an event after arming again, each against the model. It runs on
   a netlist synthesized with the bench's PHY reset, PHY wait and PLL
   lock time-out, because the release defaults put the start-up writes
   60 ms after power-up; the netlist of the release defaults is not
   simulated. The first-cycle access after a reset ends is not reached
   through the ports, since the core is back before a request's round
   trip. The four-state run ends 5 us after
   the core leaves its hold. The full-length rate runs
   (`make sim-rates`, about 67 minutes) use a repeating noise pool and
   identical pulses on all channels, no PPS follows the arming, and the
   wrap case moves the sample count by a hierarchical write, because no
   port preloads it. The line coverage counts elaboration-time functions
   as unreached lines (242 of the 309), and code in generate branches
   that no bench builds is invisible to it.
14. **Weaknesses found by reading and probes, not yet fixed:**
    - The alignment queue's depth follows the parameter `BEAM_PIPELINE`
      of `trigger_events` (19 clocks), which is counted by hand from the
      beamformer, because the core cannot read the beamformer's latency
      at elaboration. A longer beam path with the parameter left alone
      fails every Verilator bench of the core on the queue's peak check
      before it overflows.
    - An event whose trace sample 0 lies at or after the next expected
      PPS latch waits for the time base's next record before its first
      datagram, up to the fill-in window `T (n + 1)` samples, and the
      events behind it wait too.
    - The flagger, pulse-detector and register-read paths were pipelined
      and timed out of context only (`runs/ooc-core-paths.md`). Core
      status reads and writes now answer two core clocks after the
      request.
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
      (`u_dut.u_host.hold`, `bridge_*`). The reset cases' first core and
      SDRAM reads go in through the bridge's own inputs, and the first
      core read is always refused as not ready, because the bridge's
      ready level lags the release, so the first read the core takes is
      the replay's.
    - A lane setting written in the clock that its lane leaves reset can
      be torn in the lane's copy for one handshake round before the next
      round corrects it.
    - The flagger's tracker memory address and enables and its flag
      counters' controls are still shared by all lanes, and the host's
      capture start and control are used unregistered inside the capture.
    - The last register of each reset copy sits in the reset tree's
      hierarchy, so the floorplan cannot yet hold it with its unit. The
      host reset copies reach up to 1,688 loads spread 160 tiles in a
      placement by wire length; a global network for them was tried and
      left out (`runs/pnr-full.md`, attempt 15), since only networks 0 to
      7 reach flip-flop resets and the clocks take six of them.
    - The port-only netlist bench (`tb/netlist/tb_ports.sv`,
      `run_ports.py`) repeats the top-level bench's command loop, ADC set-up
      and host checks instead of sharing them, and the two bank kinds
      repeat their early tap ROM read (`duplicates --change`).
    - The synthesis group's stage D select and index are still decoded
      from one shared counter, its worst path out of context, and the
      FFT delay-line pointers drive all four lanes from one register.
    - The X2 gearing sequence's step length (8 host clocks) and the core
      PLL's lock time-out (16.8 ms) are the project's own figures; the
      vendor's synchronization and lock times were not found.
    - Planted-bug row 3 (the widened Gray pointer) is equivalent and
      caught by lint only, and row 6 is left because its bench does not
      build with no lanes.
    - A simulator that dies before opening its command pipe hangs the
      top-level runner (`tb/top/cosim.py`); a later crash fails the case.
    - An event buffer's first PPS record is taken up to 16 host clocks
      after the buffer is seen full (4 before the host area pass).
    - Station control hands the arming to the sides for a fixed 16 host
      clocks instead of waiting for an acknowledgement from each side, and
      a side that is not locked then is caught as a loss afterwards. With
      automatic recovery off, a side whose lock fell before the core was
      held is not taken as lost by a later core reset command alone, so
      it can miss the arming until a retrain.
    - A PPS flag is missed if a lane reset and an event fall within one
      snapshot interval and leave the side's count at its old value.
    - Edge moved pairs each right PPS edge with the nearest left edge
      within three bits of the place that the arming offset gives, and
      each side takes only the first rising edge of a pair of samples. A
      pin moved by four or five bits against the other, or a second rising
      edge less than about 11 ns after the first, is therefore not compared
      (`runs/edge-moved.md`).
    - Verilator 5.046 with `--timing` at `-O1` to `-O3` loses the updates
      to a variable made inside a nested loop whose inner loop waits on
      the clock (`runs/bank-products.md`). `scripts/loop_hazard.py` lists
      36 such loops in the testbenches, and none of them changes a
      variable that is set before the loop and read after it
      (`runs/loop-hazard.md`). The search is not part of `make test`,
      and the conditions of the fault were found by trial.
