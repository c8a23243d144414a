# Full-size place and route

The whole design, at full size, was synthesized with `make synth`
(yosys `synth_ecp5 -nowidelut`) and packed with `make pack`
(nextpnr-ecp5 `--pack-only`). The first netlists did not fit the
LFE5U-85F. After the area pass (`runs/area-pass.md`) the netlist of
commit 360217e fits at 90% of the logic cells and was placed, but its
routing did not finish (attempt 2), so no routed timing exists yet.

## Attempt 1

The netlist came from the working tree at commit c1d9bfd (the shell's
bridge and lane changes), with the analysis and synthesis banks as of
commit 851fbc6. nextpnr-ecp5 ran with `--85k --package CABGA554 --speed 7
--placer static --seed 1` and the committed LPF, without
`--timing-allow-fail` or `--lpf-allow-unconstrained`, under a 20-minute
time-out.

```
Info: 	        TRELLIS_COMB:  103726/  83640   124%
Info: 	          TRELLIS_FF:   64901/  83640    77%
Info: 	        TRELLIS_RAMW:    1721/  10455    16%
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     136/    156    87%
Info: 	          TRELLIS_IO:     122/    365    33%
Info: 	             EHXPLLL:       3/      4    75%
Info: overlap: COMB=24.9%, FF=5.2%, RAM=0.0%, MUL=0.0%
```

The static placer spread the block RAMs and multipliers but left about a
quarter of the logic cells overlapping for 1,600 iterations, and the run
was stopped by the time-out. The cause is plain capacity: the design needs
124% of the device's logic cells.

## Pack at commit 3fb242a

After the area work on every unit, `make synth pack` from a clean clone
of commit 3fb242a (the CI run of that commit, synthesis 474 s) gives:

```
Info: 	        TRELLIS_COMB:   95073/  83640   113%
Info: 	          TRELLIS_FF:   64900/  83640    77%
Info: 	        TRELLIS_RAMW:    1385/  10455    13%
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     136/    156    87%
```

yosys reports 42,197 LUT4, 18,149 CCU2C and 1,385 DPR16X4. The design
still needs 113% of the logic cells, so place and route was not tried
again.

| Pack | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|
| Attempt 1 netlist (working tree at c1d9bfd) | 103,726 | 64,901 | 1,721 |
| Commit 3fb242a | 95,073 | 64,900 | 1,385 |
| Commit 8f487fa (CI run, synthesis 546 s, one ABC abort) | 96,410 | 64,940 | 1,385 |

## Where the logic goes

A hierarchical synthesis (`read_slang --keep-hierarchy`,
`synth_ecp5 -noflatten`) of the working tree just after commit 851fbc6, with
the flagger partly reworked and an hour before
attempt 1, split the cells by unit. It totals 89,036 COMB, 68,273 FF and
1,676 LUT RAM blocks. COMB counts LUT4 plus
two per CCU2C and leaves out LUT RAM.

| Unit | Count | COMB | FF | DP16KD | DSP | Estimate (LUTs) |
|---|---|---|---|---|---|---|
| Synthesis bank | 4 | 27,012 | 18,160 | 40 | 56 | 14,400 |
| Analysis bank | 4 | 22,907 | 15,728 | 28 | 56 | 14,400 |
| RFI flagger | 8 | 11,376 | 8,328 | 32 | 24 | 7,200 |
| Envelope beamformer | 1 | 8,599 | 11,371 | 4 | 0 | 7,000 |
| Lane logic and bridge writer | 2 | 5,393 | 4,066 | 48 | 0 | 3,600 |
| Host side | 1 | 8,243 | 4,673 | 6 | 0 | 2,600 |
| Trigger, events, core registers | 1 | 4,606 | 3,009 | 48 | 0 | 1,800 |

Since that tree, out-of-context runs of the changed units give these
figures per instance (each unit's record in `runs/` has the details):

| Unit | COMB then | COMB now |
|---|---|---|
| Analysis bank | 7,122 | 6,787 |
| Synthesis bank | 7,699 | 7,427 |
| RFI flagger | 2,339 | 1,507 |
| Envelope beamformer | 13,377 | 10,216 |
| Core registers | about 2,150 | 856 |
| Host side | 8,231 | 7,628 |

The exact fixed-point arithmetic of the banks (17 to 20-bit words through
two FFT passes, three shift-add constant multipliers per lane) and of the
flagger (24-bit tracker, 30-bit integration, 33-bit frame sums) costs about
twice the logic that the estimates allow. Block RAM is at 206 of 208, so
logic cannot be traded for memory either.

## Attempt 2

The netlist of commit 360217e (`make synth`, 579 s, no ABC abort), after
the area pass, packs into 75,656 logic cells (90%), 60,873 flip-flops,
1,131 LUT RAM blocks, 202 of 208 DP16KD and 152 of 156 MULT18X18D.

`make pnr` ran the four seeds side by side with `--placer static` and
the default router, without `--timing-allow-fail` or
`--lpf-allow-unconstrained`. Every seed placed, in 850 to 1,137 s of
simulated annealing after the static placer's global phase. The same
netlist placed alone without routing (`nextpnr-ecp5 ... --seed 1
--no-route`, the flow of `pnr/place.sh`) took 1,507 s and gives the
utilization and the placement picture below.

```
Info: 	        TRELLIS_COMB:   75656/  83640    90%
Info: 	          TRELLIS_FF:   60873/  83640    72%
Info: 	        TRELLIS_RAMW:    1131/  10455    10%
Info: 	              DP16KD:     202/    208    97%
Info: 	          MULT18X18D:     152/    156    97%
```

The fmax figures after placement are nextpnr's estimates before
routing, for seed 1:

| Clock | Estimate (MHz) | Target (MHz) |
|---|---|---|
| core_clk | 48.2 | 60.0 |
| lane_left | 59.9 | 135.0 |
| lane_right | 71.7 | 135.0 |
| host_clk | 55.6 | 125.0 |
| rgmii_rxc | 124.8 | 125.0 |
| sdram_clk_core | 1,128.7 | 100.0 |

The lane and host clocks reach 189 MHz and 132 MHz out of context.
nextpnr reports no paths before routing, so the paths behind these
estimates were not seen. A likely cause is distance: the lane logic
writes 24 block RAMs per side and the host writes lane and core
settings, and at 97% block RAM use those RAMs and settings can land far
from their drivers.

Placement of seed 1 (`runs/placement-360217e.png`, one pixel block per
tile): left lane logic blue, right lane logic dark blue, bridge reader
green, host purple, analysis banks yellow, synthesis banks cyan, flagger
red, beamformer light green, trigger and events brown, the rest of the
core grey.

![placement](placement-360217e.png)

Routing did not finish. The router ran on all four seeds, and the
arcs left to route fell only slowly:

| Seed | SA placement (s) | Router time (s) | Iterations | Arcs left of about 330,600 |
|---|---|---|---|---|
| 1 | 851 | 7,685 | 667,000 | 126,353 |
| 2 | 1,032 | 7,467 | 532,000 | 159,473 |
| 3 | 1,137 | 7,371 | 762,000 | 154,100 |
| 4 | 1,044 | 7,508 | 650,000 | 165,120 |

The figures are the router's last progress lines when the runs were
stopped, after about two hours of routing. In its last 24 minutes seed 1
routed about 16 arcs a second net, so at that rate it would have
needed about two more hours. `pnr/summary.py` then reported every seed as failed with no
timing report, as it must.

Two runs of an equivalent netlist (the same cell counts, synthesized
from a copy of the working tree taken shortly before commit 360217e)
with `--router router2`, one of them with `--router2-heatmap`, showed
why. After its first iteration 115,684 wires
were overused, spread evenly over the whole device rather than in a few
hot spots. Router2 brought that to 39,955 by its sixth iteration and
then rose again, to 43,483 at the ninth, where it was stopped.

The cause is fill. At 90% of the logic cells and 97% of the block RAMs
and multipliers, the device has too little spare routing everywhere.
Synthesis options gave little more: PFU multiplexers (no `-nowidelut`)
pack 74,731 cells, and building adders of up to 8 bits in LUTs 75,125.

## What comes next

The design must lose several thousand more logic cells before it can
route, and about 20,000 to reach the two-thirds fill of the requirements.
Half of the logic is the eight FFT engines (3,958 cells per forward and
5,121 per inverse engine out of context), which already run their two
points per cycle with few spare adders, so the next savings must come
from the architecture: for example fewer kernel multipliers per engine
through a different commutator order.
Floorplanning the lane logic next to its bridge block RAMs and the host
next to its pins should help the estimates above.

Of the 75,656 packed cells, 5,844 are the 2,922 CCU2 cells that
nextpnr's packer adds to carry chains in this netlist (counted in the
packed netlist of `--pack-only --write`): 1,461 feed-out cells that bring
a carry output to logic, 843 feed-in cells for a carry input of 0, 572
for a carry input of 1 and 46 for a signal. A carry mapping that starts
each chain in its own first half-cell and ends it in a spare half-cell
would save part of them where the chain has an odd number of bits. It
was not tried.

That reading of the feed-outs was wrong: they followed every chain,
whether or not its carry was read. `runs/carry-mapping.md` has the cause
and the mapping that removed them.

## Attempt 3: carry mapping, timing-driven placement

With the carry mapping of `runs/carry-mapping.md`, the netlist of commit
d56442c packs into 71,519 logic cells (85%) and commit 27f3aa9 into
70,664 (84%). Both were placed and routed with the flow of attempt 2
(`--placer static`, timing-driven placement, router1, four seeds side by
side). The runs were stopped by hand to make room for attempt 4.

| Netlist | Seed | SA placement (s) | Routing (s) | Arcs left | Estimates after placement, core / lane left / lane right / host (MHz) |
|---|---|---|---|---|---|
| d56442c | 1 | 985 | 2,211 | 187,728 of 325,104 | 50.1 / 52.7 / 63.6 / 62.8 |
| d56442c | 2 | 920 | 2,289 | 193,426 of 325,168 | 50.5 / 57.9 / 64.2 / 55.6 |
| d56442c | 3 | 920 | 2,254 | 176,370 of 324,983 | 53.4 / 62.8 / 87.2 / 64.8 |
| d56442c | 4 | 1,160 | 1,964 | 199,194 of 325,094 | 45.4 / 62.2 / 92.0 / 59.0 |
| 27f3aa9 | 1 | 832 | 2,191 | 177,810 | 40.9 / 64.8 / 79.8 / 59.8 |
| 27f3aa9 | 2 | 778 | 2,224 | 184,245 | 46.9 / 58.8 / 83.6 / 56.9 |
| 27f3aa9 | 3 | 584 | 2,456 | 140,653 | 44.1 / 56.2 / 67.3 / 54.5 |
| 27f3aa9 | 4 | 1,109 | 1,922 | 232,960 | 48.6 / 60.1 / 77.2 / 63.3 |

Routing went faster than in attempt 2 (seed 1 of d56442c had 220,638
arcs left after 1,306 s, against 249,628 after 1,207 s in attempt 2) but
still too slowly to finish in a session, and the router ripped up about a
quarter of the arcs it routed. The placer's wire-length figure at the
end of annealing was 767,000 to 873,000 for these seeds.

A run of the 27f3aa9 netlist with `--no-tmdriv` (placement by wire
length alone, seed 1) ended its annealing at 683,669, about a fifth less
wire, and its router had routed 150,000 arcs after 639 s with 10,873
rip-ups, against 52,480 rip-ups after 1,132 s for timing-driven seed 1.
The estimates after placement moved to 44.9 MHz for the core clock,
73.6 and 73.1 MHz for the lane clocks and 45.0 MHz for the host clock.
`pnr/pnr.sh` and `pnr/place.sh` therefore place by wire length from
commit f6bc071 on. Every clock is still constrained and timed; the
timing-driven placement did not meet any of the failing clocks either.

## Attempt 4: placement by wire length

`make pnr` at commit f6bc071 on the netlist of commit 27f3aa9 (the
synthesis stage found its inputs unchanged and kept that netlist): four
seeds side by side, `--placer static --no-tmdriv`, router1, every clock
constrained, without `--timing-allow-fail` or `--lpf-allow-unconstrained`.

```
Info: 	        TRELLIS_COMB:   70664/  83640    84%
Info: 	          TRELLIS_FF:   61002/  83640    72%
Info: 	        TRELLIS_RAMW:    1131/  10455    10%
Info: 	              DP16KD:     202/    208    97%
Info: 	          MULT18X18D:     152/    156    97%
```

| Seed | SA placement (s) | Wire length after annealing | Routing (s) | Arcs left of about 324,100 | Estimates after placement, core / lane left / lane right / host (MHz) |
|---|---|---|---|---|---|
| 1 | 579 | 683,446 | 5,835 | 18,214 | 44.9 / 73.6 / 73.1 / 45.0 |
| 2 | 512 | 749,528 | 6,074 | 211,754 | 47.9 / 76.0 / 68.6 / 42.5 |
| 3 | 584 | 715,605 | 5,111 | 323,346 | 50.2 / 109.8 / 52.1 / 36.8 |
| 4 | 623 | 698,487 | 5,521 | 323,817 | 47.6 / 97.4 / 61.3 / 39.7 |

`make place` (the same seed-1 placement without routing, 800 s) gives
the picture below, coloured as in attempt 2: left lane logic blue, right
lane logic dark blue, bridge reader green, host purple, analysis banks
yellow, synthesis banks cyan, flagger red, beamformer light green,
trigger and events brown, the rest of the core grey.

![placement](placement-27f3aa9.png)

The routing figures in the table are the router's progress lines at
about 00:00 on the day after the run started; seed 1's final figures
follow. Seed 1 routed quickly at first: 150,000 arcs in its first 640 s
with few rip-ups, 77,000 arcs left after 1,700 s and 17,430 after
5,230 s. From there the count stayed between 17,400 and 18,800 for
about 40 minutes while the router kept ripping up and rerouting, each
thousand arcs taking 200 to 600 s instead of 3 to 10 s. Then it fell
again: 2,551 arcs left after 8,420 s, 593 after 8,737 s and 161 after
11,887 s of routing (3 h 18 min, 01:40). From 8,700 s on it stayed
between about 160 and 600 arcs, and the run was at 161 arcs left, 99.95%
of its arcs routed, when this record was written. Its last progress line
was 143 arcs left after 12,920 s of routing, and `PNR_SECONDS` (then four
hours per seed) stopped all four seeds at 14,401 s. `pnr/pnr.sh` was edited
while the run was going, so bash, which reads a script as it runs it,
failed after the seeds and did not start the summary;
`pnr/summary.py build/shell/pnr 1 2 3 4`, run by hand, reports every seed
failed with no timing report and the release rule not met. A second run of seed 1 in a
separate folder, started 25 minutes earlier with the same netlist and
options, gave the same router figures at the same steps; it was stopped
by hand at 8,704 s with 593 arcs left. Seeds 2 to 4 were slow from their
first arcs (90 to 1,600 s per thousand arcs), although their wire length
is close to seed 1's, and after about 10,400 s still had 211,657,
323,341 and 323,584 arcs left; the cause was not found.

Router2 on the same placement (seed 1, `--router router2 --threads 4
--router2-heatmap`) brought the overused wires from 82,778 after its
second iteration to 17,436 at the tenth and then rose again (17,867 at
the eleventh), as it did at 90% fill in attempt 2. Its congestion maps
at the tenth iteration show:

- the overuse spread over 20,661 nets; the 20 worst nets hold 769 of
  35,448 overused wire-net pairs and the 1,000 worst 7,704;
- the overused wires are general routing, mostly the two- and six-tile
  spans (V02 3,891, H02 3,620, H06 2,284, V06 1,661) and the neighbour
  wires (H01 1,471, V01 1,158);
- the overuse spread over the whole core area with no single hot spot;
  by unit, the flagger's nets hold 4,350 pairs, each of the busiest
  banks about 3,600, the host's 3,318 (for about 6,000 cells) and the
  beamformer's 2,307;
- at the top of the net list the high-fanout control nets that are
  routed in general routing rather than on a global network: the core's
  synchronous event reset (4,690 flip-flop resets, the worst single
  net), the core reset from the PLL lock (4,010), the bin number and the
  register write data buses, and the core's sample enable (2,998 clock
  enables).

The cause is the fill: at 84% of the logic cells and 97% of the block
RAMs and multipliers the general routing is short everywhere, and the
router needs hours to settle the last few per cent of the arcs and had
not settled the last 161 after more than three hours. There is still no
routed fmax, hold result, worst-path report or bitstream. `pnr/pnr.sh`
now allows six hours per seed by default (`PNR_SECONDS`), since seed 1
needed more than four.

What could bring it through in less time, in the order of expected gain:

- fewer logic cells (the requirements' two-thirds fill is 55,760, about
  15,000 cells below this netlist);
- the five high-fanout reset and enable nets on spare global networks
  (9 of 16 are free), through a buffer wrapper with a generic and an
  ECP5 (DCCA) implementation, since nextpnr routes a DCCA output to
  flip-flop reset and enable pins from the global network;
- placement regions for the lane logic beside its bridge block RAMs and
  for the host beside its pins, which would also help the estimates.
