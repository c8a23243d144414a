# Area pass over every unit

The whole design needed 96,410 of the LFE5U-85F's 83,640 logic cells
(115%) after packing at commit 41e1867, so it could not be placed. Every
unit was cut in one pass, keeping its outputs bit-exact and cycle-exact,
and the synthesis script gained one option.

## Cause

Three things made the design large. The fixed-point arithmetic was
built wider and more often than it needed to be (control and counters
repeated in eight flaggers, four analysis banks and two lane sides,
sums sized for the worst operand rather than for the taps). Constant
products and comparisons were built as many short carry chains.
And nextpnr's ECP5 packer adds one or two CCU2 cells to almost every
carry chain, a feed-in cell where the carry input is a constant or a
signal and a feed-out cell where the carry output is used as logic. In
the netlist of commit 41e1867 it inserted 4,254 such CCU2 cells, 8,508
logic cells or 9% of the design. Short adders, counters and magnitude
comparisons therefore cost more than their bits suggest.

## Synthesis option

`synth_ecp5 -cmp2softlogic` builds comparisons against constants in
LUTs instead of carry chains. On the sources of commit 41e1867:

| synth_ecp5 options | LUT4 | CCU2C | TRELLIS_COMB after pack | TRELLIS_FF |
|---|---|---|---|---|
| `-nowidelut` (before) | 42,782 | 18,404 | 96,410 | 64,940 |
| `-nowidelut -cmp2softlogic` | 42,221 | 17,908 | 94,383 | 64,900 |
| `-nowidelut -cmp2softlogic -dff` | 42,601 | 18,114 | 95,325 | 64,298 |

`-cmp2softlogic` is now used by `syn/synth.sh` and `scripts/ooc.sh`. The
`-dff` option was larger and took 1,291 s instead of 1,015 s, so it is
not used. With `-cmp2softlogic` the yosys-abc abort in `&mfs` no longer
occurs. The synthesis runs used the same yosys build and read the same
files.

## Unit changes

Out of context, seed 1, 80 MHz for core units, 180 MHz for the lane
logic and 166 MHz for the host side, with `scripts/ooc.sh` before it
gained `-cmp2softlogic`. Each "before" run read the files of commit
41e1867 and each "after" run the files of the commit that landed them.

| Unit | TRELLIS_COMB before | after | fmax before | after | Other resources |
|---|---|---|---|---|---|
| Analysis bank, one antenna | 6,623 | 5,169 | 106.3 MHz | 109.7 MHz | MULT18X18D 14 to 16, LUT RAM 135 to 79 |
| Synthesis bank, one antenna | 7,260 | 6,067 | 93.9 MHz | 102.0 MHz | MULT18X18D 14 to 16 |
| RFI flagger, all eight channels | 11,727 | 8,561 | 86.8 MHz | 95.4 MHz | DP16KD 32 to 28 |
| Envelope beamformer | 10,216 | 8,479 | 84.2 MHz | 102.8 MHz | FF 10,766 to 11,279 |
| Trigger and event memory (ECP5 wrappers) | 2,680 | 2,024 | 99.2 MHz | 106.5 MHz | LUT RAM 96 to 72 |
| Core registers | 856 | 768 | 329.0 MHz | 254.3 MHz | |
| Lane logic, one side | 3,630 | 2,533 | 160.5 MHz | 185.9 MHz | seeds 2 to 4: 195.0, 182.8, 185.5 MHz |
| Host side | 7,676 | 6,103 | 124.5 MHz | 128.7 MHz | FF 4,453 to 3,995 |

The host side's "before" run gives 7,676 cells and 124.5 MHz on this
machine, not the 7,576 cells and 134.8 MHz of `runs/ooc-host.md`,
because station control changed after that record.

What changed, by unit:

- FFT engines. The forward first-pass kernels take one product from a
  multiplier, the inverse second-pass kernel takes both products of
  11585 from multipliers, and `K16[2]` is formed from the rotated inputs
  so that its pre-adders go. `T[0]` runs through the twiddle multipliers,
  which return the data exactly, instead of a bypass. Five stages use
  shift-register copies of the phase bits instead of their own counters.
  The 32-deep delay is two 16-word LUT RAM segments in series.
- Bank tops. The analysis history stores sit in block RAM (the memory
  wrapper's `MACRO` parameter), paid for by 36-bit bin reorder banks
  with the two low bits of each part in LUT RAM. Sign changes are folded
  into the requantization shifter, counters avoid carry chains, and the
  filter sums are sized from the taps.
- Flagger. One flagger serves all eight channels. Control, sequencing and
  the pulse detector's sequencer exist once, and each channel keeps its
  own data, memories, flags and counters. This holds because the four
  analysis banks take the same samples, clock and reset, so their bin
  streams carry the same tags in every cycle. A simulation check in
  `station_core` stops any run in which they differ.
- Beamformer. The Hilbert filters share digit sums between tap pairs (23
  terms to 16), rounding, clipping and magnitude are one step, and the
  steering step is selected in two registered halves.
- Trigger. The alignment queue holds 48 items (measured peak 41 in the
  unit bench and 35 in the core test), the placement tests subtract the
  pre-trigger length once, and the flag banks and status counters clear
  through the flip-flops' synchronous reset.
- Lane logic. The training trim clamp compares each lane's trim with one
  shared value, the time base's range checks subtract their floor first,
  and the acceptance state machine is one-hot.
- Host side. Constant comparisons are written as plain logic, header
  checks use position tables, duplicate replies reuse the open session
  and request registers, and the register bus read is one registered
  one-hot AND-OR.

Each change was compared with the previous RTL cycle by cycle in
Verilator benches outside the tree (every output port, every cycle,
random and worst-case stimulus, with a planted error caught each time).
Those benches are not committed. The committed unit, core and top-level
tests pass on the integrated design (below).

## Whole design

`make synth` and `nextpnr-ecp5 --pack-only` on commit 360217e
(synthesis 579 s, no ABC abort):

| Resource | Commit 41e1867 | Commit 360217e | Device |
|---|---|---|---|
| LUT4 (yosys) | 42,782 | 34,338 | |
| CCU2C (yosys) | 18,404 | 14,343 | |
| TRELLIS_COMB after pack | 96,410 (115%) | 75,656 (90%) | 83,640 |
| TRELLIS_FF | 64,940 | 60,873 | 83,640 |
| TRELLIS_RAMW | 1,385 | 1,131 | 10,455 |
| DP16KD | 206 | 202 | 208 |
| MULT18X18D | 136 | 152 | 156 |

The design now fits, at 90% of the logic cells, and was placed and
routed (`runs/pnr-full.md`). It is still far above the two-thirds fill
of the requirements (55,760 cells) and above the estimates of every
unit.

The integrated tree passed `make -j15 test` (lint, every unit test,
the core and top-level benches, synthesis and pack), and `make
test-core` passed its three cases, which check the alignment queue peak
against its 48 items. Not run on the integrated design: the out-of-context runs of
each unit (the figures above are from each unit's own run) and the
four-state Icarus run.
