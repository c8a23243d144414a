# Full-size place and route

The whole design, at full size, was synthesized with `make synth`
(yosys `synth_ecp5 -nowidelut`) and packed with `make pack`
(nextpnr-ecp5 `--pack-only`). The first netlists did not fit the
LFE5U-85F. After the area pass (`runs/area-pass.md`) the netlist of
commit 360217e fits at 90% of the logic cells and was placed, but its
routing did not finish (attempts 2 to 4). With the clocks and the three
busiest resets and enables on global networks, every seed of attempt 6
but one routed in 38 to 95 minutes, which gives the first routed timing.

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

## Attempt 19: the edge table mend, the four named seeds and eight more

`make pnr` at commit 856dc95 on the netlist of the same commit (the PPS
edge table of `runs/edge-moved.md`; 64,618 logic cells, 77.3%, 61,805
flip-flops, 206 DP16KD, 144 MULT18X18D), without regions, by wire length
and router1, one core a seed, from 06:46 UTC on 2026-12-25 with
`PNR_SECONDS=16000`, on the four seeds of `pnr/seeds.txt` (11, 5, 18 and
3). Eight more seeds ran beside them through `pnr/pnr.sh` into
`build/shell/pnr-b` (`PNR_SEEDS="1 2 4 6 7 8 9 10"`, the same time limit).
Any netlist change moves every placement, so the named seeds were chosen
on attempt 18's netlist and are new placements here. An earlier start of
this run at 06:17 on the netlist of commit 7caaa63 was stopped after
placement, because the right lane logic of that netlist took three times
the arming offset through a multiplier (`runs/edge-moved.md`).

Estimates after placement, in MHz, and the wire length after
legalisation:

| Seed | core_clk | lane_left | lane_right | host_clk | sdram_clk_core | rgmii_rxc | Wire length |
|---|---|---|---|---|---|---|---|
| 11 | 35.5 | 64.3 | 108.0 | 47.2 | 69.0 | 200.0 | 927,103 |
| 18 | 47.1 | 66.0 | 101.0 | 51.9 | 91.2 | 154.4 | 922,741 |
| 3 | 47.1 | 66.3 | 65.4 | 55.2 | 104.0 | 128.9 | 934,986 |
| 5 | 46.7 | 97.5 | 61.9 | 42.9 | 98.2 | 151.1 | 855,592 |
| 1 | 45.3 | 72.4 | 69.2 | 49.4 | 84.2 | 167.3 | 956,463 |
| 10 | 50.1 | 63.9 | 79.8 | 47.2 | 93.2 | 171.3 | 938,809 |
| 2 | 47.4 | 104.0 | 92.4 | 52.3 | 95.7 | 111.4 | 900,039 |
| 4 | 45.6 | 104.9 | 76.8 | 43.0 | 95.1 | 116.2 | 1,053,595 |
| 6 | 48.2 | 86.3 | 81.7 | 40.9 | 64.3 | 167.3 | 1,015,999 |
| 7 | 50.4 | 81.3 | 64.5 | 50.4 | 68.0 | 135.2 | 992,518 |
| 8 | 47.2 | 109.6 | 60.9 | 48.0 | 87.3 | 161.5 | 946,433 |
| 9 | 50.6 | 63.7 | 94.3 | 43.7 | 78.6 | 165.3 | 867,383 |

Seed 3 routed in 15,965 s (15,340 s of routing). Its last 8,005 arcs went
in the final 1,090 s, at about seven arcs a second against two in the
hour before. Seeds 11 and 18 were stopped by `PNR_SECONDS` at 11:12 UTC
with 28,379 and 39,405 arcs left after about 15,380 s of routing. Seed
5's time-out was held off at 10:54 (its `timeout` process stopped with
SIGSTOP) with 8,305 arcs left; it routed the rest and finished at 11:28 after 16,987 s, 16,419 s of them routing. The eight other seeds were
stopped at 09:55, about 10,700 s into routing, with 69,210 to 177,252 arcs
left, more than their rates could route in the time left. Wire after
legalisation and arcs left by the router's own time:

| Seed | Wire length | 2,000 s | 5,000 s | 9,000 s | 13,000 s | Last line (s) | Arcs left then |
|---|---|---|---|---|---|---|---|
| 5 | 855,592 | 300,940 | 65,613 | 27,840 | 16,607 | 16,419 | 0 |
| 9 | 867,383 | 105,239 | 98,608 | 89,827 | - | 10,673 | 82,424 |
| 2 | 900,039 | 163,875 | 131,513 | 109,123 | - | 10,695 | 102,774 |
| 18 | 922,741 | 117,936 | 84,385 | 61,471 | 41,937 | 15,379 | 39,405 |
| 11 | 927,103 | 99,342 | 63,087 | 43,502 | 33,106 | 15,384 | 28,379 |
| 3 | 934,986 | 84,296 | 42,397 | 22,428 | 9,457 | 15,340 | 0 |
| 10 | 938,809 | 159,117 | 107,260 | 76,505 | - | 10,691 | 69,210 |
| 8 | 946,433 | 300,976 | 259,074 | 192,322 | - | 10,731 | 177,252 |
| 1 | 956,463 | 149,203 | 132,985 | 96,119 | - | 10,712 | 86,919 |
| 7 | 992,518 | 156,523 | 118,702 | 96,656 | - | 10,702 | 88,773 |
| 6 | 1,015,999 | 211,306 | 160,125 | 133,358 | - | 10,755 | 126,089 |
| 4 | 1,053,595 | 264,675 | 190,484 | 155,560 | - | 10,710 | 150,121 |

| Seed | core_clk, 60 | lane_left, 135 | lane_right, 135 | host_clk, 125 | sdram_clk_core, 100 | rgmii_rxc, 125 | Routing (s) | Total (s) |
|---|---|---|---|---|---|---|---|---|
| 3 | 47.8 | 85.9 | 82.0 | 68.2 | 99.7 | 145.1 | 15,340 | 15,965 |
| 5 | 57.0 | 109.0 | 84.2 | 60.1 | 102.9 | 156.2 | 16,419 | 16,987 |

nextpnr reported no hold violation on either seed. `pnr/summary.py`
fails both on the core, host and lane clocks, seed 3 on the SDRAM clock
too (99.7 MHz, which seed 5 meets at 102.9), and both on the crossing
from the host clock into the DCO beat detectors, reset by host reset leaf
0 as in attempt 18 (9.26 ns into `adc0_dco_p` on seed 3, 14.40 and
10.06 ns into `adc0_dco_p` and `adc1_dco_p` on seed 5, against 8.00 ns).
Every other crossing and I/O register reset is within its bound. The edge
table's crossing, lane_left into lane_right, is 2.31 and 1.60 ns against
13.8 ns (`runs/pnr-attempt19-summary.md`). The worst paths of seed 3 are
routing bound: the core clock's runs from the host bridge's register
address to the core's band mask (1.50 ns of logic, 19.44 ns of routing),
the host clock's from a pending register address to a lane trim write
(13.58 ns of routing), and both lane clocks' from the lane reset leaf 0
into the time base, on the left into the edge table's slot counter
(10.62 ns of routing), on the right into the ignored counter (11.17 ns).

On attempt 18's netlist the three routed seeds reached 57.7 to 60.5 MHz
for the core clock and 88.0 to 115.0 MHz for the lanes. Here seeds 3 and
5 reach 47.8 and 57.0 MHz for the core clock and 82.0 to 109.0 MHz for
the lanes. The netlist grew by 250 logic cells, so the new placements
are the likely cause rather than the edge table's logic, but two routed
seeds do not separate the two. `pnr/summary.py` was run again over seeds
3, 5, 11 and 18 in that order once `pnr/seeds.txt` named seed 3 first.

The placement of seed 3, drawn by the plot of `pnr/summary.py`:

![placement](placement-856dc95-seed3.png)

After this run `pnr/seeds.txt` names seed 3 first, as the first seed of
this netlist to route, then seeds 5, 11 and 18, so `make pnr` from a clean
checkout routes the two seeds that routed here.

## What comes next

Attempt 19 routed two of twelve seeds of the edge-table netlist in 4.3
and 4.6 hours of routing, and neither meets the core clock (47.8 and
57.0 MHz), so the core clock's margin on attempt 18's seed 11 did not
hold on the new placements. What follows was written after attempt 18
and still applies.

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

## Attempt 5: attempt 4 again, and the first global buffers

A rerun of attempt 4 (`make pnr` on the netlist of commit 27f3aa9) and a
trial of the global buffers of `syn/global_buffers.py` on the same netlist
(three seeds, the nextpnr command of `pnr/pnr.sh`, started by hand) were
stopped when the machine was shut down, and their logs were lost. Two
readings of their progress lines were noted while they ran. Seed 1 of the
rerun gave the same arc counts as attempt 4 at the same steps, so the
router is deterministic for a given netlist and seed. The three trial
seeds routed at about the pace of attempt 4's seed 1 (81,800, 108,000 and
85,000 arcs left after 2,236, 1,213 and 1,300 s of routing), and none was
as slow as attempt 4's seeds 2 to 4.

A first draft of the buffer pass, which appended DCCA cells to the netlist
without clock loads, left five of its six buffers without a global network.
nextpnr gives the networks out one by one, its own clock buffers first,
and only networks 0 to 7 reach flip-flop reset and enable pins. The
committed pass therefore buffers the clocks too, orders the buffer names
so that the reset and enable buffers get networks 0 to 7, and
`pnr/summary.py` fails a seed whose log promotes a buffer without routing
it on a global network.

## Attempt 6: global buffers

`make pnr` at commit ff34281 (the global buffers of commit 39d2f56, eight
seeds side by side), with the netlist synthesized from that commit: the
same cell counts as commit 27f3aa9 and 11 DCCA buffers. Every clock is
constrained, without `--timing-allow-fail` or `--lpf-allow-unconstrained`,
`--placer static --no-tmdriv`, router1.

```
Info: 	                DCCA:      11/     56    19%
Info: 	        TRELLIS_COMB:   70664/  83640    84%
Info: 	          TRELLIS_FF:   61002/  83640    72%
Info: 	              DP16KD:     202/    208    97%
Info: 	          MULT18X18D:     152/    156    97%
```

Every seed routed the eight clocks and three control nets (the core's
event reset with 4,690 flip-flop resets, its reset from the PLL lock with
4,010 and its sample enable with 2,998 clock enables) on global networks
0 to 10:

```
Info:     routing clock net $glbnet$u_core.events.sync_reset using global 0
Info:     routing clock net $glbnet$u_core.clean_valid using global 1
Info:     routing clock net $glbnet$core_locked_LUT4_D_C_LUT4_D_Z using global 6
```

| Seed | SA placement (s) | Wire length after annealing | Routing (s) | Total (s) | core_clk, 60 MHz | lane_left, 135 MHz | lane_right, 135 MHz | host_clk, 125 MHz | rgmii_rxc, 125 MHz |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 358 | 750,078 | 5,079 | 5,697 | 45.9 | 131.0 | 55.3 | 54.8 | 158.9 |
| 2 | 448 | 761,766 | stopped | 9,975 | - | - | - | - | - |
| 3 | 392 | 728,595 | 4,888 | 5,535 | 51.1 | 121.0 | 64.6 | 59.0 | 153.7 |
| 4 | 390 | 687,625 | 2,405 | 3,051 | 56.7 | 112.3 | 67.1 | 61.5 | 158.6 |
| 5 | 393 | 694,477 | 1,613 | 2,260 | 58.5 | 109.3 | 68.2 | 65.0 | 169.3 |
| 6 | 368 | 701,178 | 2,203 | 2,824 | 50.6 | 127.0 | 53.8 | 52.2 | 170.7 |
| 7 | 414 | 698,411 | 3,514 | 4,181 | 49.3 | 118.4 | 60.9 | 56.8 | 202.8 |
| 8 | 374 | 672,602 | 2,289 | 2,914 | 60.9 | 125.3 | 65.1 | 61.2 | 139.3 |

The clock columns are the routed fmax in MHz. The SDRAM clocks pass on
every seed. Seed 2 was still ripping up and rerouting its last few hundred
arcs, as seed 1 of attempt 4 did, and was stopped by hand after 9,975 s;
its last progress line was 648 arcs left after 9,254 s of routing. The
seeds with less wire after annealing generally routed faster.

No seed meets every clock, so the release rule is not met. The core clock
meets 60 MHz on seed 8 (60.9 MHz) and misses by 1.5 to 14.1 MHz on the
others. The lane and host clocks miss by about half. nextpnr reported no
hold violation on any seed; it prints hold violations only when there are
some.

The worst routed paths (`summary.md` of the run) were the same kinds on
every seed, and routing is about two-thirds of each:

| Clock | Worst path | Delay (ns) | Period (ns) |
|---|---|---|---|
| core_clk | the flagger (seeds 1, 3, 7, 8), twiddle rounding in a synthesis bank (seeds 4, 5), the core side of the register bridge into the event logic (seed 6) | 16.4 to 21.8 | 16.7 |
| lane_left | training lock and PPS placement decisions of the left time base | 7.6 to 9.2 | 7.4 |
| lane_right | skew setting through the clamp, the multiply by 43 and the offset add of the right time base | 14.7 to 18.6 | 7.4 |
| host_clk | unregistered block RAM output of an event memory (5.05 ns clock-to-out) across the device into the event streamer | 15.4 to 19.1 | 8.0 |

```
Info: Critical path report for clock '$glbnet$host_clk' (posedge -> posedge):
Info:   clk-to-q  5.05  5.05 Source u_core.events.channel[2].memory.store.0.5.DOB0
Info:    routing  5.03 10.07 Net u_core.events.read_data[34] (19,46) -> (83,49)
Info: 6.09 ns logic, 9.29 ns routing
```

The routed crossing from the left to the right lane clock was 16.8 to
20.1 ns. It is the left decision bit, which went straight into the right
side's placement arithmetic, against the two right clocks (14.8 ns) that
the decision synchronizer gives.

The fixes went into commits 7d894c5 and a65fce5: the right side registers
the left bit on its own clock before using it, the clamp, biased index
and offset of the placement arithmetic are registered and sample zero is
taken two clocks later, and the event memories register their output and
take the read address unregistered, with the same read latency.

The placement of seed 1, coloured as in attempt 2:

![placement](placement-ff34281.png)

## Attempt 7: the lane and host fixes

`make pnr` at commit a65fce5, the flow of attempt 6 with the time base
and event memory fixes above and the host timing pass of commit 74800d3.
The netlist grew by 387 logic cells and 421 flip-flops.

```
Info: 	        TRELLIS_COMB:   71051/  83640    84%
Info: 	          TRELLIS_FF:   61423/  83640    73%
```

| Seed | SA placement (s) | Wire length after annealing | Routing (s) | Total (s) | core_clk, 60 MHz | lane_left, 135 MHz | lane_right, 135 MHz | host_clk, 125 MHz | rgmii_rxc, 125 MHz |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 505 | 665,015 | 2,803 | 3,684 | 57.9 | 107.7 | 97.1 | 69.3 | 172.3 |
| 2 | 491 | 769,171 | stopped | 11,026 | - | - | - | - | - |
| 3 | 486 | 700,122 | 3,813 | 4,701 | 59.0 | 126.9 | 110.9 | 78.2 | 141.8 |
| 4 | 430 | 736,439 | 4,179 | 4,979 | 59.1 | 130.1 | 131.0 | 59.9 | 140.7 |
| 5 | 465 | 734,545 | 3,998 | 4,839 | 57.5 | 115.2 | 98.5 | 75.8 | 127.0 |
| 6 | 528 | 730,225 | 6,206 | 7,133 | 49.5 | 125.5 | 110.2 | 83.4 | 135.3 |
| 7 | 548 | 678,476 | 4,115 | 5,034 | 59.9 | 114.2 | 98.5 | 82.6 | 145.2 |
| 8 | 478 | 715,344 | 3,169 | 4,018 | 60.0 | 118.2 | 100.6 | 61.3 | 183.2 |

Seed 2 was stopped by hand after 11,026 s, its last progress line 380
arcs left after 10,072 s of routing.

The right lane clock rose from 53.8 to 68.2 MHz in attempt 6 to 97 to
131 MHz, and the routed crossing from the left to the right lane clock
fell from 16.8 to 20.1 ns to 3.5 to 5.6 ns, inside the one lane clock
(7.4 ns) that the registered bit needs. The worst lane paths are now
control paths from the gearbox and training into the time base and
training counters, with 7 to 9 ns of routing. The host clock gained
little: the event memory read address, now unregistered, crosses the
device from the event streamer instead (seeds 1, 3, 5, 7), or the chosen
channel's data does on its way to the frame builder (seeds 4, 8). Seed 1:

```
Info: Critical path report for clock '$glbnet$host_clk' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source u_host.streamer.evt_rd_buf_TRELLIS_FF_Q.Q
Info:    routing  9.45 14.25 Net u_core.events.read_address[1] (28,85) -> (120,22)
Info: 1.85 ns logic, 12.59 ns routing
```

The host side and the event memories are far apart in every placement,
so each direction of the event read needs its own pipeline register,
with one more host clock of read latency in the event streamer. That was
not done. The core clock met 60 MHz on seed 8 (60.01 MHz) and missed by
0.1 to 2.5 MHz on the others. Its worst paths are in the synthesis banks'
kernels and twiddles (seeds 3, 5, 8), the flagger (seeds 4, 7) and the
core side of the register bridge (seed 1), with 12.9 to 15.8 ns of
routing each.

## Attempt 8: block RAM output registers

`make pnr` at commit ec8695d, with the host timing pass to 166 MHz out of
context and the ECP5 memory wrappers that build every memory with
`OUTPUT_REG`, the event memories among them, from DP16KD primitives with
their output register (`runs/ooc-host.md`).

```
Info: 	                DCCA:      11/     56    19%
Info: 	        TRELLIS_COMB:   70714/  83640    84%
Info: 	          TRELLIS_FF:   61429/  83640    73%
Info: 	        TRELLIS_RAMW:    1131/  10455    10%
Info: 	              DP16KD:     202/    208    97%
Info: 	          MULT18X18D:     152/    156    97%
```

| Seed | SA placement (s) | Wire length after annealing | Routing (s) | Total (s) | core_clk, 60 MHz | lane_left, 135 MHz | lane_right, 135 MHz | host_clk, 125 MHz | rgmii_rxc, 125 MHz |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 549 | 784,438 | 6,004 | 6,896 | 50.1 | 124.7 | 94.6 | 72.0 | 130.7 |
| 2 | 527 | 699,956 | 1,471 | 2,343 | 56.1 | 121.6 | 95.8 | 67.4 | 148.8 |
| 3 | 520 | 747,373 | stopped | 7,989 | - | - | - | - | - |
| 4 | 551 | 664,540 | 2,702 | 3,604 | 60.9 | 133.1 | 111.6 | 86.2 | 175.2 |
| 5 | 622 | 670,076 | 3,095 | 4,051 | 59.7 | 76.1 | 122.1 | 79.5 | 182.9 |
| 6 | 577 | 740,501 | 4,804 | 5,734 | 52.1 | 106.5 | 114.3 | 74.3 | 156.8 |
| 7 | 499 | 787,314 | 5,220 | 6,068 | 51.2 | 117.1 | 102.6 | 71.0 | 165.4 |
| 8 | 544 | 732,929 | 3,323 | 4,213 | 52.9 | 105.3 | 111.5 | 77.8 | 117.5 |

Seed 3 was stopped by hand after 7,989 s, its last progress line 63,103
arcs left after 7,141 s of routing. The SDRAM clocks pass on every seed,
and nextpnr reported no hold violation on any routed seed.

Seed 4 meets the core clock (60.9 MHz) and comes closest on the others:
133.1 and 111.6 MHz for the lane clocks and 86.2 MHz for the host clock.
The host clock gained from the block RAM output registers (best seed
86.2 MHz against 83.4 in attempt 7), but its worst paths still cross
the device into a block RAM's address inputs, from the event streamer to
the event memories (seed 4) or from the receive FIFO's logic to its own
memory (seed 8). The core's worst paths are in the synthesis banks'
twiddles (seed 4), the flagger (seeds 5, 8) and the pulse detector's
decision into the register read mux (seed 5), 12 to 15 ns of routing each.
Seed 5 shows how far placement can spread one unit: its left lane clock
reaches only 76.1 MHz, on the training lock into the time base with
12.05 ns of routing. The routed crossing of the left decision bit into
the right lane clock is 3.4 to 6.8 ns, under its 7.4 ns bound, but no
check holds it there.

The placement of seed 1:

![placement](placement-ec8695d.png)


## Trial: block RAM floorplan, one seed

`PNR_SEEDS=1 make pnr` at commit 25ea6aa, started at 16:28 UTC, with the
netlist of commit 8a1ce80 (`make synth`, 355 s, no ABC abort). The flow is
that of attempt 8 plus the floorplan of `pnr/floorplan.py`, which held the
lane window buffers, the host memories and the event memories in their
regions (`doc/pins.rst`, section Floorplan), and the clock and crossing
checks of `pnr/summary.py`.

```
floorplan: lane_left X2-34 Y44-93 (u_left.u_logic.): 24 DP16KD
floorplan: event_memories X2-100 Y2-50 (u_core.events.channel[): 48 DP16KD
Info: 	        TRELLIS_COMB:   70728/  83640    84%
Info: 	          TRELLIS_FF:   61637/  83640    73%
Info: SA placement time 371.91s
Info: Routing 318064 arcs.
```

The estimates after placement were 34.2 MHz for the core clock, 97.5 and
68.3 MHz for the left and right lane clocks, 60.9 MHz for the host clock
and 169.3 MHz for the RGMII receive clock, the same as `make place` at the
same commit, and the wire length after annealing was 752,852. Among the
crossing estimates the receive FIFO's pair from the host clock into
`rgmii_rxc` was 8.48 ns, over its 7.0 ns bound, and the core's pair into
the host clock 14.86 ns, just under its 15.0 ns bound. Every other pair
was at most 8.6 ns and under its bound.

Routing left 43,656 arcs after 2,606 s and 6,883 after 4,432 s, and then
slowed in its last thousand arcs, as several seeds of attempts 4 to 8 did:

```
Info:     814000 |   265496     533993 |  512   488 |       903|      16.62    4869.79|
Info:     823000 |   270112     538375 |  533   466 |       767|      81.06    5289.88|
Info:     841000 |   279108     547362 |  564   436 |       528|     126.19    6360.92|
```

The run was stopped by hand at 18:25 UTC, after 6,361 s of routing with
528 arcs left, so that it could be recorded. The summary then
reported the seed failed with no timing report, as it must, so there is no
routed fmax, crossing figure or worst path from this trial. Whether the
floorplan helps routing, and whether the receive FIFO crossing stays over
its bound after routing, remain to be seen on a seed that finishes.

## Attempt 9: the complete design

The netlist is that of commit 4e7c45a, the first with every unit in: the
shared bank groups, trace capture and the SDRAM controller, PHY
management, the host fixes with the event memory read pipeline, the core
path pipelining and the lane changes. The RTL of the later commits of this
record changes the host side only. `PNR_SEEDS="1 2 3 4" make pnr` ran
without the floorplan, and `PNR_FLOORPLAN=pnr/floorplan.py` with
`PNR_SEEDS="1 2"` ran beside it into a folder of its own, six seeds on six
cores.

```
Info: 	        TRELLIS_COMB:   67503/  83640    80%
Info: 	          TRELLIS_FF:   61542/  83640    73%
Info: 	        TRELLIS_RAMW:    1002/  10455     9%
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     152/    156    97%
Info: 	                DCCA:      10/     56    17%
```

The estimates after placement (MHz, static placer by wire length) were
poor on every clock but the RGMII receive clock:

| Seed | Floorplan | core_clk | lane_left | lane_right | host_clk | sdram_clk_core | rgmii_rxc |
|---|---|---|---|---|---|---|---|
| 1 | none | 42.4 | 62.3 | 80.4 | 47.2 | 60.8 | 169.2 |
| 2 | none | 41.1 | 59.1 | 101.8 | 59.3 | 73.8 | 158.2 |
| 3 | none | 39.2 | 60.1 | 86.8 | 56.3 | 58.8 | 173.5 |
| 4 | none | 46.9 | 82.2 | 60.1 | 76.8 | 57.3 | 153.0 |
| 1 | block RAMs | 36.4 | 60.9 | 60.9 | 61.9 | 68.5 | 143.6 |
| 2 | block RAMs | 43.5 | 91.8 | 63.6 | 59.4 | 87.6 | 135.1 |

Placement took 520 s per seed and routing started with 307,876 arcs.
Routing went far more slowly than in attempt 8, whose seeds routed in 25
to 110 minutes. At 20:30 UTC, after about 6,000 s of routing, the four
seeds without the floorplan still had 88,387, 57,815, 60,866 and 54,378
arcs left (seeds 2, 1, 3 and 4) and the two with it 46,494 and 48,649,
falling by about 5,000 arcs in 1,000 s:

```
Info:     826000 |   268830     546046 |  360   640 |     57815|      10.08    6001.73|
Info:     807000 |   266359     529346 |  431   569 |     54378|      12.46    5518.60|
```

The seeds were still routing when this record was written and end with
the session, so attempt 9 gives no routed fmax, crossing figure, hold
check or worst path. The placement picture of the final netlist is
`runs/placement-00d7609.png` (`make place`, seed 1, netlist of commit
00d7609, whose estimates were 42.3 MHz for the core clock, 86.2 and 69.9
MHz for the lane clocks, 56.3 MHz for the host clock and 67.4 MHz for the
SDRAM clock). The colours follow the floorplan picture of `doc/pins.rst`:
the synthesis banks (cyan) fill the lower left and the analysis banks
(yellow) the lower right, and the flagger (red) and the host (purple)
share the upper half. With more logic in
the host and SDRAM corner than before and 80.7% fill, routing congestion
rather than the banks now limits the run; the next attempt needs the
revised bank arithmetic's area first.

The SDRAM clock, idle until this netlist, now has logic between the
capture FIFO and the pins in banks 0 and 1, and its estimates of 57 to 88
MHz against 100 MHz put it among the clocks to close. No routed worst
path is available for any clock of this netlist.

## Trial: router2 on the netlist of attempt 9

Router1 had not finished any seed of attempt 9 in about 6,000 s, so
nextpnr's second router, which negotiates congestion over the whole
design in each iteration, was tried on the same netlist (commit 1040274,
the RTL of attempt 9 with the later host changes). `PNR_ROUTER=router2
PNR_THREADS=2 PNR_SEEDS="1 2 3 4" make pnr` placed every seed as before
and then routed for about 44 minutes. The overused wires fell to a least
of 44,441 to 51,861 at the fifth iteration and then rose again on every
seed:

| Seed | Iteration 1 | Least (iteration) | Last (iteration) |
|---|---|---|---|
| 1 | 114,452 | 48,950 (5) | 61,121 (9) |
| 2 | 116,090 | 51,718 (5) | 74,264 (10) |
| 3 | 114,663 | 51,861 (5) | 60,794 (8) |
| 4 | 112,117 | 44,441 (5) | 62,867 (10) |

The runs were stopped, since a router whose overuse grows after its
fifth pass does not converge at this fill. Router1 on seeds 1 and 2 of
the same netlist was started beside it. Seed 2 still had 263,000 of
308,000 arcs after 3,347 s and was stopped, and seed 1 had 74,893 left
after 8,033 s of routing when it was stopped for attempt 10, whose
netlist is smaller. `PNR_ROUTER` and `PNR_THREADS` stay in `pnr/pnr.sh`,
with router1 as the default.

A congestion estimate of the attempt 9 placement (each net's length
spread over its bounding box) put the densest tiles among the shared
twiddle and tap-ROM nets of the bank groups. The longest buses on average
were the shared tap registers of both groups (111 to 129 tiles a net),
the flagger's kept bins into the synthesis group (75 tiles) and the
cleaned samples (64 tiles). The wire length after annealing stayed near
800,000 although the netlist lost 5,000 logic cells, so these shared
buses, not the cell count alone, set the routing demand.

## Attempt 10: revised banks and host area pass

The netlist joins the revised bank arithmetic (split first pass,
truncated products, 144 multipliers) and the host area pass as of their
branches' commits fa3f3b3 and 2588e4e onto commit 40bd5ee. It leaves out
the flagger and beamformer pass and the last three host commits, which
the final netlist of commit 3bb8895 has (61,733 logic cells).
`PNR_SEEDS="1 2 3 4" make pnr` ran with router1, the flow of attempt 9.

```
Info: 	        TRELLIS_COMB:   62348/  83640    74%
Info: 	          TRELLIS_FF:   61092/  83640    73%
Info: 	        TRELLIS_RAMW:     962/  10455     9%
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     144/    156    92%
```

| Seed | SA placement (s) | Wire length after annealing | core_clk | lane_left | lane_right | host_clk | sdram_clk_core | rgmii_rxc |
|---|---|---|---|---|---|---|---|---|
| 1 | 373 | 825,108 | 42.1 | 71.8 | 70.8 | 71.2 | 60.7 | 159.7 |
| 2 | 451 | 816,817 | 38.0 | 69.8 | 86.3 | 67.4 | 67.1 | 171.4 |
| 3 | 466 | 788,819 | 44.2 | 60.9 | 101.1 | 58.2 | 55.2 | 182.5 |
| 4 | 357 | 876,902 | 37.7 | 71.0 | 58.6 | 58.9 | 69.3 | 139.2 |

The clock columns are nextpnr's estimates after placement, in MHz.
Routing started with about 290,300 arcs and left these after about an
hour:

```
Info:     516000 |   141584     366773 |  344   656 |     84724|      23.36    3617.15|
Info:     366000 |    87900     274759 |  434   566 |    123914|      18.36    3555.37|
Info:     407000 |    97211     303568 |  365   615 |     94119|      11.33    3588.09|
Info:     410000 |   102116     305187 |  417   569 |    135095|      16.72    3667.56|
```

That is the pace of attempt 9 rather than of attempt 8, whose seeds
routed in 25 to 110 minutes at 84% fill. After about 12,100 s of routing
the seeds still had these arcs left, falling by about 3,000 in 1,000 s:

```
Info:     944000 |   334307     597181 |  454   546 |     36919|      23.68   12126.67|
Info:     656000 |   209339     438894 |  515   485 |     82691|      33.82   12087.53|
Info:     828000 |   271871     543220 |  448   540 |     32929|      24.49   12119.77|
Info:     846000 |   272332     565937 |  501   499 |     82524|      16.87   12208.95|
```

The seeds were still routing when this record was written and end with
the session, so attempt 10 gives no routed figure.

The final netlist (commit 3bb8895, 61,733 logic cells) was placed alone
(`make place`, seed 1). Its estimates were 37.6 MHz for the core clock,
93.0 and 64.8 MHz for the lane clocks, 69.6 MHz for the host clock, 70.5
MHz for the SDRAM clock and 173.5 MHz for the RGMII receive clock. The
synthesis banks (cyan) fill the lower left, the analysis banks (yellow)
the right half, and the flagger (red) and the host (purple) the upper
left:

![placement](placement-3bb8895.png)

## Where the router meets congestion

To see where the routing demand lies, the final netlist (commit 3bb8895)
was placed with seed 1 and routed by router2 with its congestion maps
(`--router2-heatmap`) for six iterations, which took about 25 minutes.
The overused wires fell to 42,341 at the fifth iteration and rose to
42,950 at the sixth, as in the trial on the netlist of attempt 9. The
overuse of the fifth iteration, summed over the nets of each unit:

| Unit | Share of overuse | Share of logic cells |
|---|---|---|
| Synthesis bank group | 25.1% | 27.7% |
| RFI flagger | 21.4% | 12.8% |
| Analysis bank group | 14.6% | 23.7% |
| Envelope beamformer | 8.6% | 11.7% |
| Trigger and events | 5.7% | 3.3% |
| Top-level nets | 5.1% | |
| Left lane logic | 2.4% | 3.9% |
| Register bus | 2.2% | 1.4% |

The cell shares are the out-of-context counts of README.md against the
61,733 cells of the whole design. The flagger takes two-thirds more of
the overuse than its share of the cells would give, spread over its whole datapath (the eight lanes' median and
power words, the tracker memory data and the frame sums), and the
quarter of the device that holds the flagger and the host has 41% of the
overuse. The analysis group, whose logic is mostly local carry chains,
takes less than its share. Spreading the flagger and cutting its wide
shared buses is therefore the next routing fix to try, together with the
two-thirds fill.

## Attempt 11: the final netlist, and what sets the routing time

The netlist is that of commit 774466f, whose RTL is that of commit
3bb8895 (61,733 logic cells, 73.8%). Seeds 1 to 6 ran with the flow of
attempt 10 (placement and routing in one run, router1, no floorplan).
Seeds 7 to 15 were placed alone to compare their wire length, and seeds
10, 12 and 13 were then placed again and routed.

Routing time tends to rise with the placer's wire length after
annealing. After
about 45 minutes of routing, the six seeds had these arcs left of about
289,000:

| Seed | Wire length after annealing | Arcs left after about 2,700 s of routing |
|---|---|---|
| 2 | 760,154 | 38,462 |
| 6 | 777,883 | 54,566 |
| 3 | 781,262 | 83,097 |
| 5 | 800,278 | 96,988 |
| 4 | 823,064 | 125,039 |
| 1 | 826,977 | 138,662 |

Seeds 1 and 4 were stopped there. The placements of seeds 7 to 15 had
wire lengths from 753,925 (seed 12) to 835,948 (seed 11): 753,925,
765,626, 784,727, 792,458, 817,060, 817,220, 825,787, 828,184 and 835,948
for seeds 12, 10, 13, 15, 8, 14, 9, 7 and 11.

The same relation holds for the netlist of attempt 8, which routed on
seven of eight seeds. Its seeds 1 and 4 were placed again and routed by
router2 for up to 13 iterations to count the overused wires, against the
final netlist's seed 1 of the section Where the router meets congestion:

| Netlist, seed | Wire length | Fewest overused wires (iteration) | Router1 time of the seed |
|---|---|---|---|
| Attempt 8, seed 4 | 664,540 | 19,816 (9) | 2,702 s |
| Attempt 8, seed 1 | 784,438 | 34,149 (6) | 6,004 s |
| Final netlist, seed 1 | 826,977 | 42,341 (5) | not routed after 2,300 s with 139,000 arcs left |

A routing-demand estimate (each net's half-perimeter spread over its
bounding box) of the final netlist's seed 1 and of attempt 8's seed 1 is
about the same on average (94.7 and 93.2 wire tiles a tile) but has a hot
spot at columns 32 to 64 and rows 16 to 40 in the final netlist (147 to
172), where the flagger and the beamformer sit (2,139 and 1,259 of the
4,069 logic cells there). The overused wires of router2 lie in the same
area. Per logic cell, the flagger's nets now take 15.6 tiles of wire
against 11.8 in attempt 8 (seed 1 of each), the host's 13.3 against 8.9, and the shell
units are spread over the device: in the placement of seed 12 the left
lane logic covers columns 2 to 124 (standard deviation 31 columns), where
attempt 8's seed 4 kept it within 10.

`make pnr` therefore now places 16 seeds side by side (`PNR_SEEDS`,
`PNR_JOBS` at a time), ranks them by wire length (`pnr/screen.py`,
`screen.md`) and places and routes again the 4 with the least
(`PNR_ROUTE`), so that fewer seeds are left routing for hours on an
unlucky placement.

Two placer changes were tried on the final netlist and not kept. HeAP
(`--placer heap --no-tmdriv`) ended seed 1 at 934,601, against 826,977
for the static placer, and `--placer-heap-beta 0.75` gave the same
placement as the default 0.9. The block RAM floorplan of
`pnr/floorplan.py`, alone or with the lane logic held in the lane regions
as well, raised seed 12 from 753,925 to 793,156 and 793,254. With the lane
logic held, the legaliser finished at this fill, and the left lane clock's
estimate rose from 74.8 to 102.5 MHz while the right one fell from 80.3 to
76.0 MHz.

### Routed seeds of attempt 11

Seeds 2, 6, 12, 13 and 3 routed, in 4,802 to 14,621 s of routing. On each,
the clock checks and crossing bounds of `pnr/summary.py` pass and nextpnr
reports no hold violation, and no clock but the RGMII receive clock and
the two output clocks meets its target. Figures in MHz, with the run time
of placement and routing:

| Seed | Wire length | core_clk, 60 | lane_left, 135 | lane_right, 135 | host_clk, 125 | sdram_clk_core, 100 | rgmii_rxc, 125 | Routing (s) | Total (s) |
|---|---|---|---|---|---|---|---|---|---|
| 2 | 760,154 | 43.7 | 97.5 | 90.8 | 70.8 | 65.3 | 169.1 | 4,802 | 5,378 |
| 6 | 777,883 | 46.0 | 85.6 | 107.6 | 63.8 | 74.6 | 176.3 | 6,816 | 7,353 |
| 12 | 756,969 | 46.8 | 85.5 | 102.7 | 65.7 | 61.7 | 163.3 | 8,994 | 9,625 |
| 13 | 789,491 | 49.3 | 65.9 | 126.8 | 64.1 | 72.7 | 166.3 | 12,985 | 13,578 |
| 3 | 781,262 | 42.2 | 111.9 | 80.4 | 78.3 | 72.0 | 157.4 | 14,621 | 15,164 |

Seeds 12 and 13 were placed anew for routing and ended their annealing at
756,969 and 789,491 against 753,925 and 784,727 in the placement alone.
Seed 10 was stopped with 85,643 arcs left after 3,118 s of routing to
free a core, and seed 5 was stopped with 14,329 arcs left after 17,429 s. The run times of seeds 3 and 6 were taken
from the start of the run to the routed netlist's file time, since their
driving script was stopped by mistake while nextpnr went on.

The routed crossings stay within their bounds on every seed. The tightest
pairs, as the largest of the five seeds against the bound:

| From | To | Largest routed delay (ns) | Bound (ns) |
|---|---|---|---|
| host_clk | rgmii_rxc | 6.61 | 7.00 |
| core_clk | host_clk | 13.89 | 15.00 |
| sdram_clk_core | core_clk | 6.30 | 9.00 |
| host_clk | lane_right | 8.56 | 13.80 |
| lane_left | lane_right | 6.19 | 13.80 |

Every routed seed's clocks, resources, worst path of each clock and
crossings against their bounds are in `runs/pnr-attempt11-summary.md`.
The placement of seed 2, coloured as before:

![placement](placement-3bb8895-seed2.png)

The worst paths of seed 2 (`summary.md` of the run) show what attempt 12
changes:

| Clock | Worst path | Logic / routing (ns) |
|---|---|---|
| core_clk | `PROBE_SELECT` register through the probe multiplexer, six levels spread over the core, into the probe word | 1.92 / 20.99 |
| host_clk | request decode and the lane settings' write enable into `pps_delay`, which sits with the lane snapshots | 0.88 / 13.25 |
| lane_left | lane reset synchronizer (column 77, row 8) into the settings snapshot's reset at column 4, row 88 | 1.02 / 9.23 |
| lane_right | gearbox and training state into the frame-error counter's enable, which sits with the lane status | 1.08 / 9.93 |
| sdram_clk_core | capture stop decision behind the controller's accept, eleven levels along the top edge | 2.54 / 12.77 |

```
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
Info:    routing  4.45  4.91 Net u_core.registers.status_1_..._Q[1] (63,39) -> (106,33)
Info:    routing  4.03 17.62 Net u_capture.u_fifo.memory...write_data_..._D[2] (52,42) -> (74,20)
Info:      setup  0.00 22.90 Source u_core.probe_TRELLIS_FF_Q_27.DI
Info: 1.92 ns logic, 20.99 ns routing
```

The worst core path of seed 6 (45.98 MHz) runs from the synthesis group's
shared tap register at column 14, row 68 to a multiplier at column 96,
row 10 (10.28 ns) and from the multiplier's product to its adder at column
36, row 48 (7.51 ns). The multipliers are not registered inside the
MULT18X18D, since yosys does not pack registers into the ECP5 multiplier,
so a product crosses the device twice in one core clock wherever the
placer puts its multiplier.

Seeds 12 and 3 add two more kinds. On seed 12 the core clock ends on the
pulse detector's running flag into the enables of its power words, three
nets of 6.1 to 6.9 ns that cross the device (46.82 MHz), and the host
clock on the request decode into the lane trim write enables (15.22 ns).
On seed 3 the core clock ends on the probe multiplexer again (42.23 MHz),
and both lane clocks on their reset synchronizers, which sit near the
host at rows 4 and 11, where their asynchronous reset input comes from,
and drive lane registers about 70 rows away (10.70 and 6.90 ns of
routing).

## Attempt 12: the worst paths of attempt 11 pipelined

Commit a438f60 changes four of the paths above, each without changing
what a user of the station sees:

- The probe word is chosen within each probe group and between the groups
  a core clock later, and `probe_trigger` is delayed by the same clock, so
  the capture pairs word and trigger as before.
- The lane settings (PPS tolerance, skew, delay and the lane trims) are
  written a host clock after the request is served, from registered
  enables and data.
- The status snapshots take their own copies of the lane resets, so that
  each lane reset synchronizer serves only logic at its pins.
- The training counts frame errors a lane clock after it sees them.

`make -j6 test`, `make sim-top-full` (25 core-level checks and 19
top-level cases) and `make sim-resets-full` (21 cases) pass on this RTL.
The SDRAM clock's path was left for a change of the capture's stop logic.
The netlist packs into 61,820 logic cells (73.9%), 61,179 flip-flops, 206
DP16KD and 144 MULT18X18D.

`pnr/pnr.sh` of commit 774466f, run into a folder of its own with
`PNR_JOBS=7`, placed seeds 1 to 16 and routed the four with the least
wire from their placed netlists. The placements ranged from 755,352
(seed 2) to 865,952 (seed 15):

| Rank | Seed | Wire length | core_clk | lane_left | lane_right | host_clk | sdram_clk_core | rgmii_rxc |
|---|---|---|---|---|---|---|---|---|
| 1 | 2 | 755,352 | 42.4 | 82.7 | 71.0 | 66.6 | 79.4 | 200.6 |
| 2 | 9 | 767,674 | 43.8 | 72.1 | 66.4 | 57.6 | 83.5 | 187.3 |
| 3 | 4 | 774,720 | 37.3 | 79.8 | 82.2 | 59.4 | 67.5 | 157.9 |
| 4 | 13 | 782,136 | 45.8 | 108.1 | 72.4 | 61.2 | 86.4 | 159.7 |
| 5 | 14 | 783,961 | 45.9 | 83.6 | 82.2 | 69.3 | 83.0 | 171.3 |
| 6 | 12 | 785,294 | 43.5 | 71.3 | 67.6 | 69.2 | 75.8 | 161.5 |
| 7 | 11 | 796,642 | 42.5 | 74.0 | 58.9 | 68.6 | 76.9 | 151.1 |
| 8 | 5 | 801,766 | 47.5 | 64.2 | 88.4 | 74.0 | 70.0 | 200.6 |
| 9 | 6 | 802,253 | 43.5 | 72.1 | 77.6 | 65.1 | 63.2 | 197.8 |
| 10 | 1 | 803,582 | 38.6 | 88.1 | 78.3 | 74.9 | 94.3 | 206.5 |
| 11 | 10 | 810,085 | 42.2 | 78.8 | 80.6 | 68.0 | 56.4 | 187.3 |
| 12 | 7 | 818,239 | 39.4 | 69.9 | 81.2 | 55.2 | 60.5 | 206.5 |
| 13 | 16 | 826,238 | 41.7 | 82.7 | 72.9 | 68.7 | 75.3 | 147.2 |
| 14 | 3 | 828,032 | 39.6 | 101.0 | 65.7 | 67.6 | 76.1 | 74.0 |
| 15 | 8 | 854,997 | 34.2 | 65.1 | 95.0 | 45.8 | 73.8 | 177.8 |
| 16 | 15 | 865,952 | 37.2 | 74.0 | 75.2 | 49.4 | 62.5 | 161.5 |

The clock columns are nextpnr's estimates after placement, in MHz.

### Routed seeds of attempt 12

Seeds 2, 9 and 13 routed in 5,569 to 8,535 s of routing. These seeds were
routed from their placed netlists (`--no-pack --no-place`), and in such a
run nextpnr drops the LPF's frequency constraints and those it derives
for the PLL outputs, and times every clock at 12 MHz:

```
Info: Max frequency for clock       '$glbnet$core_clk': 49.56 MHz (PASS at 12.00 MHz)
summary: seed 2 FAIL: clock core_clk is timed at 12.00 MHz, the LPF gives 60.00 MHz
```

`pnr/summary.py` therefore fails every seed on its clock check, as it
must. The fmax figures are nextpnr's maximum frequencies, which the table
compares with the targets by hand. The placement was driven by wire
length and had the right targets, but router1 orders its arcs by their
timing budgets, which follow the targets, so a run with the right targets
would route somewhat differently and its figures may differ from these. The flow was corrected in commit d8cf136, which
places and routes each chosen seed in one run. The same toy design of
`test-pnr-summary` had shown the 12 MHz targets when the screen was
first tried and was not read closely enough.

| Seed | Wire length | core_clk, 60 | lane_left, 135 | lane_right, 135 | host_clk, 125 | sdram_clk_core, 100 | rgmii_rxc, 125 | Routing (s) | Total (s) |
|---|---|---|---|---|---|---|---|---|---|
| 2 | 755,352 | 49.6 | 98.2 | 94.6 | 77.4 | 91.9 | 175.2 | 5,569 | 6,068 |
| 9 | 767,674 | 48.6 | 90.9 | 87.6 | 71.5 | 87.0 | 180.9 | 8,250 | 8,721 |
| 13 | 782,136 | 50.4 | 116.6 | 95.0 | 84.4 | 86.3 | 187.9 | 8,535 | 9,036 |

Seed 4 (774,720) was stopped with 20,636 arcs left after 10,009 s of
routing. Every routed crossing is within its bound (the
tightest: host_clk into rgmii_rxc 5.33 of 7.00 ns, core_clk into
host_clk 12.22 of 15.00 ns), and nextpnr reported no hold violation.

Against attempt 11, the best core clock rose from 49.3 to 50.4 MHz, the
host clock from 78.3 to 84.4 MHz, the SDRAM clock from 74.6 to 91.9 MHz
and the left lane clock from 111.9 to 116.6 MHz, and the right lane clock
fell from 126.8 to 95.0 MHz. The probe multiplexer, the lane settings'
write enable and the frame-error count no longer appear among the worst
paths. The worst paths that remain are of the kinds above:

| Seed | Clock | Worst path | Logic / routing (ns) |
|---|---|---|---|
| 2 | core_clk | analysis stage E's shared kernel constant into a lane's operand, its multiplier and the product register | 5.83 / 14.34 |
| 9 | core_clk | synthesis operand register into a multiplier at column 114 and back to column 27 | 3.96 / 16.64 |
| 13 | core_clk | analysis stage E's shared kernel constant, as on seed 2 | 19.86 ns in all |
| 2 | host_clk | request decode into the lane trim write enables | 1.50 / 11.42 |
| 9 | host_clk | settings snapshot acknowledge into the snapshot load at the lane | 0.67 / 13.32 |
| 2, 9 | lane_left | time base late-edge flag into the moved counter's enable, 60 columns away | 0.67 / 9.52 and 10.34 |
| 2 | lane_right | status reset copy (column 45, row 12) into a training register at column 122, row 93 | 1.02 / 9.54 |
| 2 | sdram_clk_core | capture stop decision (changed after this attempt) | 2.54 / 8.34 |

The status reset copies moved the right side's reset path rather than
removing it: each synchronizer still sits near the host, where its
asynchronous reset input comes from, and its loads are at the pins.

Every routed seed's summary is in `runs/pnr-attempt12-summary.md`. The
placement of seed 2:

![placement](placement-a438f60-seed2.png)

## Attempt 13: the RTL after attempt 12, at the real targets

`make pnr` at commit 795755a on the netlist of commit a75ac9f, whose RTL
is that of 1d334bc: attempt 12's RTL with the per-bank tap copies and
the capture's stop decision from registers (61,818 logic cells, 61,617
flip-flops, 206 DP16KD, 144 MULT18X18D). The flow now routes the seeds
named in `pnr/seeds.txt` (13, the release seed, then 2, 9 and 6), each
placed and routed in one run at the LPF's targets, by wire length
(`--placer static --no-tmdriv`), router1, without a floorplan, and
writes nextpnr's detailed net timing into each report. The four seeds
ran beside attempt 14 and the tests of the closure RTL on a machine
loaded 12 to 18 deep on 15 cores.

Seed 9 routed in 13,780 s. Seeds 13, 2 and 6 had 69,692, 51,262 and
70,722 arcs left after about 12,700 s of routing when this record was
written, and their results are not in it.

| Seed | core_clk, 60 | lane_left, 135 | lane_right, 135 | host_clk, 125 | sdram_clk_core, 100 | rgmii_rxc, 125 | Total (s) |
|---|---|---|---|---|---|---|---|
| 9 | 50.4 | 98.3 | 101.2 | 86.8 | 110.7 | 146.4 | 13,780 |
| 9, attempt 12 (clocks timed at 12 MHz) | 48.6 | 90.9 | 87.6 | 71.5 | 87.0 | 180.9 | 8,721 |

The SDRAM clock meets its target for the first time, with the capture's
stop decision from registers. nextpnr reported no hold violation. The
summary of `pnr/summary.py`, which now reads the routed release delay of
every I/O register reset, fails the seed on six checks that the earlier
summary did not make:

```
summary: seed 9 FAIL: crossing host_clk -> rgmii_rxc is 7.38 ns, over its bound of 7.00 ns
summary: seed 9 FAIL: IOLOGIC reset of rgmii_tx_ctl$tr_io$IOL (host_clk) is released 7.59 ns after the edge, over half the period (4.00 ns)
```

The RGMII transmit registers' falling-edge halves take a reset released
on the rising edge 7.3 to 7.6 ns earlier, against the 4 ns of half a
period. The RTL of attempt 14 releases them from a falling-edge register
behind a reset synchronized on their own clock. The whole summary is in
`runs/pnr-attempt13-summary.md`, and the placement of seed 9, coloured as
before:

![placement](placement-a75ac9f-seed9.png)

### Failing endpoints by kind

nextpnr reports the worst path of each clock only, but its detailed
report gives the arrival time at every register endpoint.
`pnr/endpoints.py` takes each clock's insertion delay from its critical
path, so its worst estimate equals nextpnr's figure (the right lane's
differs by 0.21 ns, since its endpoints sit behind two clock trees), and
lists every failing endpoint by the unit that drives its net and the unit
that holds it (`runs/pnr-attempt13-endpoints.md`, seed 9). The logs of
attempts 11 and 12 did not survive a change of machine, so their worst
paths (above, and in their summaries) are all that is left of them.

| Clock | Failing endpoints | Kinds, by count | Rule of the closure RTL that removes them |
|---|---|---|---|
| core_clk | 73 | flagger lanes (20, worst -3.16 ns, the analysis bin tag into a lane's forced flag), analysis (21), synthesis (31 and a reset) | multipliers behind registered wrappers, per-lane copies of the stage E and twiddle operands, flagger inputs registered with one leaf per lane |
| host_clk | 737 | event memory read addresses from the streamer (576, -3.52 ns), host register write data into the lane settings (86, nets of 8.0 to 9.6 ns), the capture's host side (68) | event memories held beside the host, lane settings held in the host side with registered write enables |
| lane_left | 516 | status reset copy into the lane logic's resets (63, -2.77 ns), time base enables (173) and registers (105), settings snapshot enables (96) | reset trees with one kept copy per unit, registered counter enables, lane logic held at its edge |
| lane_right | 283 | status reset copy into I/O registers, settings and lane resets (198, -2.68 ns), lane logic (69) | as the left side |

The status reset copy drives the lane logic's own resets on both sides,
so synthesis merged the two synchronizers of each side, as attempt 12's
right lane path suggested. The reset trees of attempt 14 keep each copy
(`make test-reset-copies` counts 21).

## Attempt 14: the closure RTL and the floorplan

Commit 7186db4 puts the RTL rules of the plan's revision for timing
closure in: every bank and flagger multiplier behind `mult_reg`, whose
ECP5 form uses the MULT18X18D input and output registers; per-bank and
per-lane copies of the shared taps, twiddles and stage E operands (732
kept flip-flops in the analysis group, 720 in the synthesis group); the
flagger's inputs registered with one leaf per lane and a sequencer copy
per lane (880 kept flip-flops); registered enables for the time base's
status counters, lane settings held in the host side, registered host
writes and the capture's stop from one kept register; reset trees with a
kept, equal-depth copy per unit, asserted from the raw request; and the
X2 gearing start-up. The netlist has 30,349 LUT4, 14,057 CCU2C, 61,624
flip-flops, 206 DP16KD and 144 MULT18X18D, against 28,685, 13,578 and
61,699 for attempt 13.

`make pnr` applies `pnr/floorplan.py`: every block RAM and multiplier is
bound to sites of its unit's band, and the lane logic is held in the
lane regions; the host, capture and core logic is free. The floorplan
was accepted with every region at or below 85% (the fullest, the
synthesis block RAMs at 84.6% and the analysis multipliers at 84.2%).
The four seeds ran twice side by side, by wire length and with
timing-driven placement (`PNR_TMDRIV=1`), with the other flow settings
of attempt 13.

Placed by wire length, the seeds ended their annealing at 778,027 (seed
13), 784,943 (2), 796,695 (9) and 781,211 (6), and placed timing-driven at
810,176, 809,291, 826,296 and 821,604. nextpnr's estimates
after placement, in MHz, against attempt 13's seed 9 at the same stage:

| Seed | core_clk | lane_left | lane_right | host_clk | sdram_clk_core | rgmii_rxc | host_clk_txc |
|---|---|---|---|---|---|---|---|
| 13 | 46.6 | 110.7 | 119.3 | 51.9 | 65.1 | 55.7 | 64.4 |
| 2 | 51.6 | 125.5 | 123.2 | 41.3 | 61.1 | 59.5 | 59.3 |
| 9 | 50.1 | 126.6 | 116.4 | 51.0 | 64.5 | 60.5 | 70.6 |
| 6 | 53.4 | 129.2 | 122.7 | 42.0 | 62.2 | 65.0 | 57.3 |
| 9, attempt 13 | 46.9 | 76.4 | 71.6 | 74.0 | 94.6 | 139.2 | 362.8 |
| 13, timing-driven | 40.3 | 147.5 | 114.1 | 61.4 | 76.0 | 60.5 | 55.7 |
| 2, timing-driven | 41.6 | 157.5 | 129.9 | 60.3 | 77.3 | 51.3 | 74.3 |
| 9, timing-driven | 43.9 | 126.4 | 109.7 | 59.0 | 68.6 | 73.0 | 71.3 |
| 6, timing-driven | 42.3 | 134.9 | 123.1 | 48.1 | 79.5 | 58.5 | 59.8 |

The lanes, held beside their banks with their reset copies, gain 35 to
55 MHz over attempt 13's estimates, and the core clock stays where it
was. Timing-driven placement estimates the host and SDRAM clocks 10 to
15 MHz higher and the core clock 5 to 10 MHz lower than placement by
wire length; which of the two meets more clocks rests on the routed
figures. The host and SDRAM clocks lose 20 to 30 MHz: their logic is free
while their block RAMs are bound to bands, and the SDRAM controller no
longer sits along the top edge. The RGMII receive clock and the
transmit clock now miss their estimates. Their only new registers are
the falling-edge release registers of the I/O resets, whose paths into
the IDDRX1F and ODDRX1F resets have half a period, so those registers
must sit beside their pins; the placement by wire length does not hold
them there. nextpnr prints no path at this stage, so the cause rests on
the routed reports. The runs had not finished routing when this record
was written.

## Attempt 15: attempt 14 routed again, and where the router meets congestion

The runs of attempt 14 ended with the session, so the same netlist
(commit 7186db4, whose RTL is that of main until the changes below) was
placed and routed again from 15:24 UTC on 2026-12-23, four seeds by wire
length and the same four timing-driven, eight runs side by side with one
core each (`pnr/pnr.sh` with `PNR_SECONDS=27000`, and `PNR_TMDRIV=1` for
the second set). Placement is deterministic, so the placements and
estimates are those of attempt 14 above.

Routing is far slower than in attempt 13, which had no floorplan. After
about 1,650 s of routing, attempt 13's seed 9 had routed 166,000 arcs and
had 161,738 left, while attempt 15's seeds had routed 37,000 to 62,000
(wire length) and 108,000 to 127,000 (timing-driven) and had 254,000 to
271,000 left. The router's progress lines, in arcs left of about 300,000:

| Placement | Seed | 1,700 s | 5,000 s | 8,500 s | Last line (s) | Arcs left then |
|---|---|---|---|---|---|---|
| wire length | 13 | 254,585 | 184,989 | 154,744 | 17,817 | 111,200 |
| wire length | 2 | 255,395 | 190,819 | 156,174 | 17,689 | 115,312 |
| wire length | 9 | 263,752 | 198,905 | 174,493 | 17,785 | 120,471 |
| wire length | 6 | 271,404 | 178,728 | 144,136 | 17,820 | 100,157 |
| timing-driven | 13 | 248,881 | 176,607 | 137,141 | 17,131 | 95,549 |
| timing-driven | 2 | 249,689 | 180,475 | 148,525 | 17,124 | 104,303 |
| timing-driven | 9 | 247,688 | 194,131 | 158,223 | 17,512 | 119,660 |
| timing-driven | 6 | 252,490 | 198,359 | 162,754 | 17,429 | 120,473 |

The times are the router's own, from the start of routing; the
timing-driven placements took longer, so their routing started later.
The last lines were read at 20:35 UTC, about five hours into routing,
and the runs were still going at about five arcs a second, so no seed
could finish inside the session and none has a routed figure.
Timing-driven placement routed faster per arc at first but not
faster overall, so the comparison of the two modes on routed timing is
still open.

No placement picture of attempt 15 is committed: the flow draws it from a
seed's routed netlist, which no run wrote before it was stopped, and the
congestion map below stands in for it.

### Router2 and the congestion map

Router2 on seed 13 (wire length, two threads) cut its overused wires from
106,544 to 41,868 in five passes and then stalled (41,477 after the
sixth), as it did on the netlist of attempt 9, and was stopped. A second
router2 run of the same placement with `--router2-heatmap` gives the
overuse of its fifth pass by tile:

![congestion](congestion-7186db4-seed13-router2.png)

The picture spans x 0 to 127 (left to right) and y 0 to 96 (top to
bottom), red for the most overused wires. The overuse is not in a few hot
spots but spread over the upper two thirds and the left and centre of the
device:

| Part of the device | Share of the overuse | Per tile |
|---|---|---|
| y below 32 | 35.8% | 7.4 |
| y 32 to 63 | 48.2% | 10.0 |
| y 64 and above | 16.0% | 3.2 |
| x below 43 | 38.7% | 7.9 |
| x 43 to 85 | 44.4% | 9.1 |
| x 86 and above | 16.8% | 3.5 |
| left lane region | 11.9% | 7.0 |
| right lane region | 5.8% | 3.4 |

The right third and the lower third carry a third of the overuse per
tile of the rest. The placer by wire length packs the free host, capture
and core logic towards the left and upper centre, where the host pins,
the SDRAM banks and most bound block RAMs and multipliers sit, so the
router spends its time detouring through a crowded half of the device.

### A placement dump

nextpnr prints no path before routing, so a pre-route script
(`--pre-route`) wrote every net's driver, fan-out and largest distance to
a load for seed 9 by wire length and then stopped the run. The longest
nets of the design in that placement:

| Net | Fan-out | Distance (tiles) | Cause |
|---|---|---|---|
| host reset leaves 1, 0 and 4 | 1,688, 1,008, 1,039 | 160, 151, 91 | host logic free and spread |
| inverse engine operands into a twiddle lane's multiplier | 2 to 6 | 124 to 128 | the multiplier bound at the far end of its band |
| synthesis tap ROM into bank 0's tap copies | 4 | 122 to 126 | ROM bound at x 120, copies beside each bank |
| event memory read address | 48 | 123 to 124 | memories bound to rows 22, 46 and 82 |
| core reset leaves 1 and 6 | 307, 281 | 130, 100 | |
| lane window read address into the right side's buffers | 51 | 123 | reader at x 8 |

### Changes made for the next attempt

None of these is in the netlist of attempt 15, and none is routed yet.

| Change | Commit | Measured |
|---|---|---|
| Event memory read address registered in a kept copy per channel memory, sample registered in the core (streamer reads six host clocks ahead) | `h/evtread` merge | host out of context 165.3 and 167.8 MHz on seeds 1 and 2 (`runs/ooc-host.md`); `make test-event-copies` |
| RGMII and SDRAM clock DDR registers without reset, TXC and the SDRAM clock held low through their first-half input | same | host out of context, `make test-top-phy`, reset matrix |
| Per-lane kept copies of the stage E commutator select, tap ROMs read two cycles early and registered before the bank copies | `h/corepath` merge | analysis group 88.0, 99.0, 102.3 MHz on seeds 1 to 3, synthesis 95.3, 91.8, 81.2 (stage D shared select), `runs/core-paths-2.md` |
| Each antenna's bank blocks bound to one strip of columns | `h/floorplan2` merge | placed wire length 21 to 23% less, core nets over 60 tiles 1,562 to 405, estimates within the seed spread (core 46.2 and 47.9 MHz, host down about 10, SDRAM up about 30), `runs/floorplan-banks.md` |

Tried and not kept: the RGMII receive delays of the interface budget
(37 DELAYF steps for the delayed build, 117 for the aligned one, commit
201b7f5, reverted). With the PHY model timing RXC 1.0 ns behind its pin,
the top-level PHY cases passed with both settings, but a DELAYF in the
delayed build's data path, at 37 steps or at 0, made the host unit
testbench fail ten event cases (an event header byte off by 5), and the
cause was not found in the time left. Both RTL settings stay as they
were and disagree with the budget (README.md, known issues).

Tried and not kept: the host reset leaves 0, 1, 3 and 4 on one global
network through a DCCA wrapper. Only networks 0 to 7 reach flip-flop
resets, six of them carry clocks that also feed block RAMs or
multipliers, and the flow gives one to the core's widest enable, so the
host leaves could share one network only and the core reset leaf 0 lost
the network it had. Seed 9's estimates after placement moved within the
seed spread (core 46.3, host 51.0, lane left 102.9 MHz), with nothing
routed, so the change was left out.

## Attempt 16: the netlist of the changes after attempt 15, with and without the floorplan

The netlist of commit 72bf761 (the changes listed at the end of attempt
15: registered event memory reads, DDR registers without reset, stage E
select copies and registered tap ROM reads; 64,476 logic cells) was
placed and routed from 10:08 UTC on 2026-12-24, one core a seed, at the
real targets, by wire length and router1, first with the floorplan of
`pnr/floorplan.py` (bands and antenna strips, seeds 13, 2, 9 and 6) and
with no regions (seed 13), and from 10:34 with no regions (seeds 2, 9 and
6) and with the lane regions alone (seed 13,
`pnr/trials/floorplan_lanes.py`). Placement took about five minutes a
seed. nextpnr's estimates after placement, in MHz, and the placed wire
length:

| Regions | Seed | core_clk | lane_left | lane_right | host_clk | sdram_clk_core | rgmii_rxc | Wire length |
|---|---|---|---|---|---|---|---|---|
| bands and strips | 13 | 42.2 | 140.8 | 109.2 | 40.7 | 88.5 | 140.2 | 684,832 |
| bands and strips | 2 | 38.3 | 121.4 | 107.2 | 39.5 | 81.4 | 184.3 | 686,609 |
| bands and strips | 9 | 46.0 | 139.7 | 116.0 | 40.3 | 91.3 | 177.3 | 682,678 |
| bands and strips | 6 | 38.9 | 130.6 | 115.1 | 38.8 | 83.8 | 173.5 | 681,092 |
| lane regions | 13 | 44.8 | 107.2 | 114.5 | 41.5 | 59.4 | 124.1 | 887,615 |
| none | 13 | 47.0 | 82.1 | 93.1 | 56.5 | 75.6 | 129.9 | 913,053 |
| none | 2 | 46.7 | 71.7 | 84.2 | 47.5 | 73.7 | 135.1 | 1,013,125 |
| none | 9 | 50.5 | 83.7 | 72.4 | 59.4 | 47.4 | 163.4 | 907,151 |
| none | 6 | 51.0 | 76.0 | 77.3 | 49.0 | 93.7 | 146.4 | 952,806 |

With the bands and strips the router had 294,606 to 300,480 arcs of
about 300,950 left after 525 to 872 s of routing, where the same netlist
without regions (seed 13) had 143,859 left after 797 s. At under ten arcs
a second those four runs could not finish in the session and were
stopped at 10:33. The lane regions alone (11,194 cells held at 22 to 30%
of their sites, 48 block RAMs bound) routed as slowly: 260,795 arcs left
after 520 s and 261,024 after 1,735 s, with batches of 1,000 arcs taking
up to 390 s, nearly all of them ripped up. So holding the lane logic,
not only the bands, is what slows router1, although the lane regions are
less than a third full.

Without regions the arcs left were:

| Seed | 800 s | 1,700 s | 5,000 s | Last line (s) | Arcs left then |
|---|---|---|---|---|---|
| 13 | 143,859 | 110,624 | 68,445 | 8,615 | 52,103 |
| 2 | 293,730 at 3,032 s | | | 3,032 | 293,730 |
| 9 | 196,530 | 171,156 | 123,261 at 4,574 s | 6,983 | 107,227 |
| 6 | 229,882 | 186,363 | 134,427 | 7,039 | 117,966 |

Seed 2 spent its first 3,000 s on its first 9,000 arcs and was stopped
at 11:38. The other three were stopped at 12:42, when seed 13 was
routing about three arcs a second and could not finish within the
session, to leave their cores to attempt 17. No seed of attempt 16 has a
routed figure. `make pnr` places without regions from commit 0f9cd22,
and `pnr/floorplan.py` stays for runs that name it in `PNR_FLOORPLAN`.

## Attempt 17: the mended RTL, `make pnr` without regions

`make pnr` at commit 0f9cd22 on the netlist of the same commit (the RTL of
the seven station defects mended, `runs/station-defects.md`; 64,461 logic
cells, 77.1%, 61,807 flip-flops, 206 DP16KD, 144 MULT18X18D) placed and
routed the four seeds of `pnr/seeds.txt` without regions, by wire length
and router1, one core each, from 11:16 UTC on 2026-12-24. Estimates after
placement, in MHz:

| Seed | core_clk | lane_left | lane_right | host_clk | sdram_clk_core | rgmii_rxc | Wire length |
|---|---|---|---|---|---|---|---|
| 13 | 44.9 | 106.5 | 74.4 | 44.0 | 70.0 | 180.3 | 960,815 |
| 2 | 52.5 | 90.6 | 106.4 | 48.7 | 64.3 | 161.5 | 982,822 |
| 9 | 50.1 | 78.5 | 73.6 | 43.7 | 98.5 | 184.8 | 926,636 |
| 6 | 48.7 | 76.0 | 115.1 | 42.4 | 81.8 | 198.0 | 990,597 |

Arcs left of about 301,000, by the router's own time:

| Seed | 1,700 s | 5,000 s | 8,500 s | Last line read (s) | Arcs left then |
|---|---|---|---|---|---|
| 13 | 300,899 at 1,495 s | 136,839 | 115,182 | 11,172 | 98,500 |
| 2 | 220,362 | 178,870 | 151,206 | 11,236 | 141,962 |
| 9 | 301,137 at 1,279 s | 141,760 | 110,067 | 10,923 | 99,558 |
| 6 | 211,780 | 141,663 | 113,983 | 11,274 | 101,895 |

Seeds 13 and 9 spent their first 1,279 to 1,495 s on the first 1,000
arcs, nearly all ripped up, as seed 2 of attempt 16 did, and then
routed at the rate of the others. Between 8,500 s and the last lines the
seeds routed four to seven arcs a second, so the 98,500 to 141,962 arcs
left need more than the 10,400 s that `PNR_SECONDS` (six hours) leaves
them and more than the session has. The runs were still going when this
record was written and end with the session, so attempt 17 has no routed
figure and no summary. The flow draws its picture from a routed netlist,
so the placement of the release seed was drawn from `pnr/place.sh` on the
same netlist and seed (15:35 UTC, the same estimates as above: core 44.85,
lanes 106.48 and 74.35, host 43.96 MHz), coloured as in `doc/pins.rst`
(Placement picture):

![placement](placement-0f9cd22-seed13.png)

At about 14,000 s (15:23 UTC) the seeds had 94,890 (13), 135,889 (2),
89,129 (9, at 13,396 s) and 93,718 (6) arcs left, one to three arcs a
second since the lines above.

Router2 was tried beside them on the same netlist, seeds 13 and 2, with
four threads each (`--router router2 --threads 4`, placed again, since
the placer with four threads gave another placement: 857,840 and 881,241
of wire). Its overused wires fell from 109,616 and 111,726 in the first
pass to 49,670 (seed 13, fifth pass) and 58,077 (seed 2, fourth pass)
and then rose again (57,672 in seed 13's eighth pass), so it stalls
without regions as it did with them in attempt 15. Both runs were
stopped.

Attempt 13 routed its seed 9 in 13,780 s at 61,818 logic cells (73.9%),
where attempt 17 has 64,461 (77.1%), the registers and kept copies of the
timing-closure rules included. At this fill and without regions router1
needs more than six hours a seed, and with regions it is slower still
(attempts 14 to 16).

## Attempt 18: the mended RTL with the edge moved mend, twelve seeds

`make pnr` at commit 5a49e12 on the netlist of the same commit (the RTL
of the seven station defects and of the edge moved flag mended,
`runs/station-defects.md` and `runs/edge-moved.md`; 64,368 logic cells,
77.0%, 61,686 flip-flops, 206 DP16KD, 144 MULT18X18D), without regions,
by wire length and router1, one core a seed, from 17:36 UTC on
2026-12-24 with `PNR_SECONDS=25200`. Because no seed of attempts 14 to
17 routed within a session and the routing time varied by a factor of
two or more between seeds, twelve seeds ran side by side
(`PNR_SEEDS="13 2 9 6 1 3 4 5 7 8 10 11"`), the four of `pnr/seeds.txt`
first. Estimates after placement, in MHz, and the wire length after
legalisation:

| Seed | core_clk | lane_left | lane_right | host_clk | sdram_clk_core | rgmii_rxc | Wire length |
|---|---|---|---|---|---|---|---|
| 13 | 43.3 | 99.1 | 80.8 | 59.6 | 62.0 | 91.4 | 930,105 |
| 2 | 49.8 | 72.4 | 92.5 | 52.7 | 59.1 | 157.9 | 990,454 |
| 9 | 47.9 | 116.9 | 72.8 | 37.0 | 76.0 | 128.3 | 905,969 |
| 6 | 43.1 | 88.9 | 96.8 | 55.4 | 84.2 | 143.6 | 991,312 |
| 1 | 49.7 | 65.7 | 80.8 | 45.8 | 70.0 | 180.1 | 1,021,140 |
| 3 | 55.8 | 116.4 | 77.2 | 50.4 | 74.8 | 149.4 | 918,179 |
| 4 | 52.0 | 88.3 | 69.6 | 46.1 | 80.3 | 226.4 | 945,106 |
| 5 | 53.0 | 82.7 | 101.2 | 66.3 | 87.9 | 140.7 | 878,810 |
| 7 | 48.3 | 90.6 | 118.4 | 48.5 | 87.2 | 149.6 | 916,875 |
| 8 | 50.3 | 116.3 | 79.4 | 53.1 | 80.3 | 168.8 | 1,010,419 |
| 10 | 43.7 | 105.8 | 91.8 | 58.4 | 95.0 | 200.0 | 938,054 |
| 11 | 53.9 | 81.8 | 97.5 | 39.5 | 90.1 | 195.1 | 828,529 |

Seeds 5 and 11 routed. The other ten had not routed when this record was
written: seeds 2, 7, 8 and 9 were stopped at 18:58 UTC, 4,963 s into the
run, still on their first batches of arcs (300,125, 300,069, 282,202 and
300,644 arcs left of about 300,650), and seed 1 at 19:26 with 204,829
left and routing about four arcs a second, to leave their cores to the
others and to the CI run. Arcs left by the router's own time:

| Seed | 2,200 s | 5,000 s | 9,000 s | Last line read (s) | Arcs left then |
|---|---|---|---|---|---|
| 5 | 82,146 | 43,868 | 20,765 | 12,052 | 0 |
| 11 | 300,654 | 161,701 | 50,634 | 14,559 | 0 |
| 3 | 109,482 | 84,079 | 65,338 | 15,262 | 44,304 |
| 13 | 151,553 | 121,749 | 91,420 | 14,969 | 75,238 |
| 4 | 210,272 | 155,405 | 111,533 | 15,256 | 85,765 |
| 10 | 170,299 | 135,719 | 109,787 | 14,609 | 88,329 |
| 6 | 165,040 | 138,228 | 114,739 | 15,351 | 97,045 |
| 1 | 226,008 | 208,374 | - | 5,962 | 204,829 |

The two seeds that routed have the least wire after legalisation
(828,529 and 878,810), as in attempt 11. Seed 11 spent 2,754 s on its
first 1,000 arcs and still routed, so seeds 9 and 7, which were stopped
in their first batches and have the next least wire, might have routed
as well. Seeds 3 and 13 had 44,304 and 75,238 arcs left at 22:00 UTC,
about two to five arcs a second, and the six seeds still routing end with
the session.

Seed 9 was placed and routed again with `--debug-router` to see what the
first batch does. Its first 577 router iterations, all that the traced
run reached before it was stopped, routed arcs of one net, the host reset leaf 0 (944 arcs from X124/Y3 at
the top right to loads across the device), into the LSR inputs of the
four slices of one tile at X6/Y93. Each search visited about 250,000
nodes, and each arc ripped up wires of the same net's other arcs into
that tile. The seeds that lost their first half hour in attempts 16 and
17 show the same batch lines, though only seed 9 was traced.

### Routed seeds of attempt 18

| Seed | core_clk, 60 | lane_left, 135 | lane_right, 135 | host_clk, 125 | sdram_clk_core, 100 | rgmii_rxc, 125 | Routing (s) | Total (s) |
|---|---|---|---|---|---|---|---|---|
| 11 | 60.5 | 112.9 | 112.8 | 55.0 | 107.5 | 180.8 | 14,559 | 15,194 |
| 5 | 57.7 | 104.1 | 115.0 | 84.4 | 101.8 | 141.6 | 12,052 | 12,686 |
| 9, attempt 13 | 50.4 | 98.3 | 101.2 | 86.8 | 110.7 | 146.4 | | 13,780 |

Seed 11 meets the core clock at 60.5 MHz (slack +0.15 ns), the first
routed seed of the complete design to do so, and both seeds meet the
SDRAM, RGMII and output clocks. nextpnr reported no hold violation.
`pnr/summary.py` fails both on the host and lane clocks and on the
crossing from the host clock into the DCO beat detectors, whose reset
comes from the host reset leaf 0 (15.14 and 8.57 ns into `adc0_dco_p` and
`adc1_dco_p` on seed 11, 11.08 and 8.70 ns on seed 5, against the 8.00 ns
bound). Every other crossing and I/O register reset is within its bound
(`runs/pnr-attempt18-summary.md`).

The external interface budgets of `doc/spec.rst` (External interface
timing) were regenerated from seed 11 with `pnr/io_timing.py
build/shell/pnr 11 --run "attempt 18, seed 11" --rst`. Against attempt
13's seed 9 the routed SDRAM rows moved by 0.02 ns (CKE and DQM clock to
pin input, 3.63 ns) and -0.25 ns (DQ enable, 4.49 ns), the MDIO read
margin by -1 ns (59 ns) and the slowest LED clock to pin input from 8.54
to 6.32 ns; the ADC lane and RGMII rows did not change.

The failing endpoints by kind (`runs/pnr-attempt18-endpoints.md`):

| Clock | Seed 11 | Seed 5 |
|---|---|---|
| core_clk | none | 8, all multiplier inputs in the synthesis and analysis groups (worst -0.67 ns, a history block RAM read into a tap multiplier) |
| host_clk | 1,700, nearly all the host reset leaves' LSR loads in the host registers, the status snapshots and the gearing start-up (worst -10.17 ns, 17.15 ns of routing on leaf 0), and 100 host register paths (-3.15 ns) | 1,148, the same LSR loads (-3.84 ns) and 169 host register paths (-4.04 ns, the lane write data nets at 9.3 to 10.6 ns) |
| lane_left | 109 (-1.45 ns) | 149 (-2.20 ns), the left window bridge's channel address nets at 7.6 to 8.3 ns of a 7.41 ns period |
| lane_right | 66 (-1.46 ns), led by the lane reset leaf into the time base counters | 31 (-1.29 ns) |

The lanes fail on their own clock enables and resets, as in attempt 13.
The host clock is set by the reset leaves. One net of host reset leaf 0,
a LUT behind the leaf's flip-flop, has 944 LSR loads spread over the
device (on seed 5 the LUT sits at X86/Y31 and its worst load at X5/Y47),
so its routing alone takes more than a host period on both seeds.

The placement of seed 11, the release seed of `pnr/seeds.txt` from this
attempt, coloured as in `doc/pins.rst` (Placement picture):

![placement](placement-5a49e12-seed11.png)

After this run `pnr/seeds.txt` named seeds 11, 5, 3 and 13: the two that routed, the
first because it meets the core clock, and the two with the fewest arcs
left of the rest, so `make pnr` from a clean checkout of this netlist
placed and routed the two seeds that routed here, in 12,686 and 15,194 s, with eight
to twelve runs side by side. Any netlist change moves
every placement, so the choice holds for this netlist only.

### Seeds 3 and 13 again, and ten more seeds

Seeds 3 and 13, then named in `pnr/seeds.txt` and not yet routed, were
placed and routed again on the same netlist from 22:40 UTC on 2026-12-24
(`PNR_SEEDS="3 13 4 10 6" PNR_SECONDS=19000 make pnr` at commit c075bb3,
whose synthesis inputs are those of 5a49e12, so synthesis kept the
netlist). Placement and router1 on one thread repeat on this machine: the
wire after legalisation and the router's lines by iteration are those of
attempt 18 (compared on seed 3 at iterations 100,000, 300,000 and
500,000: 209,090, 122,300 and 90,108 arcs left in both runs; the other
seeds were not compared line by line), and only the seconds move with
the load. Seeds 4, 10 and 6 were stopped
at 23:36, since attempt 18 had left them with 83,449 to 94,811 arcs after
about 16,700 s, more than this run's time could route.

To find seeds that route within a session, ten more seeds were placed and
routed beside them from 23:36 (`pnr/pnr.sh` into `build/shell/pnr-b`,
`PNR_SEEDS="7 9 12 14 15 16 17 18 19 20"`, `PNR_SECONDS=15600`). Seeds 7,
9, 12, 14, 15, 16, 17 and 20 were stopped at 01:51 UTC on 2026-12-25,
about 7,300 s into routing, with 108,099 to 299,763 arcs left, 1.6 times
seed 18's count at that time or more. Wire after legalisation and arcs
left by the router's own time, in order of wire, with seeds 11 and 5 from
attempt 18:

| Seed | Wire length | 2,000 s | 5,000 s | 9,000 s | 13,000 s | Last line (s) | Arcs left then |
|---|---|---|---|---|---|---|---|
| 11 | 828,529 | 300,654 | 161,701 | 50,634 | 20,007 | 14,559 | 0 |
| 18 | 871,006 | 175,843 | 90,169 | 50,834 | 25,009 | 15,915 | 0 |
| 16 | 873,253 | 205,373 | 127,634 | - | - | 7,342 | 108,099 |
| 5 | 878,810 | 85,918 | 43,868 | 20,765 | - | 12,052 | 0 |
| 9 | 905,969 | 300,640 | 300,640 | - | - | 7,342 | 299,763 |
| 7 | 916,875 | 300,310 | 299,766 | - | - | 7,123 | 272,072 |
| 3 | 918,179 | 111,511 | 84,601 | 67,376 | 56,561 | 18,076 | 39,366 |
| 13 | 930,105 | 157,144 | 125,830 | 97,999 | 85,128 | 17,818 | 73,263 |
| 19 | 937,827 | 129,542 | 96,804 | 70,092 | 57,016 | 14,901 | 48,995 |
| 10 | 938,054 | 175,270 | - | - | - | 2,536 | 166,991 |
| 4 | 945,106 | 219,545 | - | - | - | 2,573 | 192,107 |
| 14 | 950,004 | 195,346 | 167,934 | - | - | 7,376 | 147,666 |
| 17 | 953,924 | 155,147 | 122,299 | - | - | 7,372 | 110,401 |
| 12 | 964,942 | 199,384 | 158,801 | - | - | 7,294 | 140,326 |
| 20 | 979,211 | 183,953 | 135,905 | - | - | 7,249 | 119,912 |
| 15 | 986,027 | 203,235 | 186,020 | - | - | 7,430 | 160,057 |
| 6 | 991,312 | 171,483 | - | - | - | 2,667 | 163,628 |

Seeds 3, 13 and 19 were stopped by `PNR_SECONDS` at 03:56 and have no
routed result. Seed 18's time-out was held off at 02:58 (its `timeout`
process stopped with SIGSTOP, and continued once nextpnr had exited) so
that it could go on routing. It had 8,055 arcs left after 15,251 s of
routing, then about 2 arcs a second, and routed the rest in the next
664 s; it finished at 04:14 after 16,703 s, 15,915 s of them routing.

| Seed | core_clk, 60 | lane_left, 135 | lane_right, 135 | host_clk, 125 | sdram_clk_core, 100 | rgmii_rxc, 125 | Routing (s) | Total (s) |
|---|---|---|---|---|---|---|---|---|
| 18 | 59.3 | 88.0 | 105.9 | 78.8 | 111.6 | 152.4 | 15,915 | 16,703 |
| 11 | 60.5 | 112.9 | 112.8 | 55.0 | 107.5 | 180.8 | 14,559 | 15,194 |
| 5 | 57.7 | 104.1 | 115.0 | 84.4 | 101.8 | 141.6 | 12,052 | 12,686 |

nextpnr reported no hold violation on seed 18. `pnr/summary.py` fails
it on the core, host and lane clocks and on the crossing from the host
clock into `adc1_dco_p` (12.23 ns against 8.00 ns); the crossing into
`adc0_dco_p` and every other crossing and I/O register reset are within
their bounds (`runs/pnr-attempt18-summary.md`). Its failing endpoints
(`runs/pnr-attempt18-endpoints.md`): 2 on the core clock, multiplier
inputs in the analysis group (-0.20 ns); 1,327 on the host clock, led by
the host reset leaves' LSR loads in the right status snapshot (-4.68 ns)
and the second counter (497 loads, -3.41 ns), with host register and
event paths at -3.73 and -3.64 ns; on the left lanes 62 clock enables
inside the lane logic (-3.96 ns) and 133 lane reset loads (-1.06 ns); on
the right lanes 112 lane reset loads (-2.03 ns). These are the kinds of
seeds 11 and 5. The placement of seed 18, drawn by the plot of
`pnr/summary.py` in the colours of seed 11's picture above:

![placement](placement-5a49e12-seed18.png)

The wire after legalisation ranks the seeds only loosely for routing
time: of the four with the least wire, seeds 11, 18, 16 and 5, seeds 11
and 5 routed first and seed 18 later, but seed 16
(873,253) kept about 1.4 times seed 18's count at 5,000 s, and seeds 9
and 7 spent their first two hours in their first batches.

`pnr/seeds.txt` now names seeds 11, 5, 18 and 3: the three that routed
on this netlist, and seed 3, which had the fewest arcs left of the
seventeen others (39,366 after 18,076 s of routing when it was stopped),
in place of seed 13 (73,263 after 17,818 s). The summary of the four
(`runs/pnr-attempt18-summary.md`) replaces the one written with seeds 3
and 13; seed 3 has no timing report in it, so three of the four seeds
are routed and reported and the release rule is not met (timing).

## What comes next

Attempt 18 routed three seeds of the mended RTL in 3.3, 4.0 and 4.4
hours of routing, of twenty placed, and seed 11 meets the core clock at
60 MHz. The host clock is now limited by the fan-out of its
reset leaves (944 LSR loads on one net of leaf 0, spread over the
device), which also breaks the 8.0 ns bound of the crossing into the DCO
beat detectors. More leaves held beside their loads, or a global network
for the host reset, is the next change for that clock. The lanes fail on
their own enables and resets by 1.3 to 2.2 ns. The fill (64,368 cells
against the 55,760 of two thirds) still sets the routing time, and a
seed with little wire after legalisation routes first, so ranking
placements by that figure before routing is worth trying again on the
next netlist.
