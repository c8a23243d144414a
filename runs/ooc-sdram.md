# Trace capture out of context

The trace capture unit (`trace_capture`: capture FIFO, SDRAM controller,
capture state, readout and the crossings to the host and core clocks) was
synthesized with the project's flow and placed and routed out of context
on the LFE5U-85F, grade 7, CABGA554, with the static placer, at 133 MHz, a
third above the 100 MHz SDRAM clock. nextpnr applies the target to every
clock, so `core_clk` and `host_clk` were timed at 133 MHz too. The pin
registers (`sdram_pins`) need real pins and are left out. You can repeat
the first run with `make ooc-sdram`, which exits non-zero while any clock
misses 133 MHz. The other seeds are the same command with `-- 2` and
`-- 3` appended to the `scripts/ooc.sh` line.

## Result

The first complete unit reached 105.4 MHz on the SDRAM clock. Its worst
path was the lost-word count: Gray decode, subtraction and a 32-bit
saturating add in one clock. With the count split into three register
stages the unit reached 111.0 MHz, and the worst path then ran from the
read-request compare through the port address multiplexer, the row
comparison and the accept decision into the capture FIFO's read logic
(9.3 ns). The row comparison now happens a clock ahead, and the controller
waits a clock after ACTIVE, PRECHARGE, the end of a row and a change
between reads and writes, when that comparison is stale.

| Clock | Target | First unit | Count split | Row compare ahead |
|---|---|---|---|---|
| sdram_clk | 133 MHz | 105.4 MHz | 111.0 MHz | 141.0, 134.6, 147.3 MHz |
| core_clk | 133 MHz | 193.2 MHz | 200.4 MHz | 221.0, 212.5, 257.3 MHz |
| host_clk | 133 MHz | 231.1 MHz | 225.2 MHz | 195.5, 237.6, 190.5 MHz |

The pin registers then took the SDRAM reset synchronously, so that a reset
asserted between clock edges cannot break the SDRAM's hold time (the unit
bench now asserts it 0.3 ns after a pin clock edge, and failed with the
asynchronous reset). With the reset in their logic, seeds 2 and 3 fell to
121.1 and 124.5 MHz on a path from the capture state through the write
decision and the controller's accept into the capture FIFO's read logic
(8.26 ns). Two words are now staged between the FIFO and the controller,
and the FIFO is read on the staged count alone.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| sdram_clk | 133 MHz | 156.3 MHz | 145.4 MHz | 144.2 MHz |
| core_clk | 133 MHz | 197.6 MHz | 219.9 MHz | 218.8 MHz |
| host_clk | 133 MHz | 228.2 MHz | 200.0 MHz | 218.3 MHz |

| Resource | Seed 1 | Estimate in the requirements |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 869 | 2,400 LUTs |
| Flip-flops | 1,177 | |
| DP16KD | 4 | 4 |

## Whole design

`make synth pack` on the same sources gives 206 of 208 DP16KD (202 before),
36,294 LUT4, 14,566 CCU2C and 62,888 flip-flops after synthesis (34,806,
14,476 and 61,429 before), and 72,414 logic cells (TRELLIS_COMB) after
packing. nextpnr places 51 I/O logic cells for the SDRAM: command, bank
and address registers, one output and one input register on each data
pin, and the ODDRX1F of the clock pin. The 32 data output enables, the
four DQM pins and CKE stay in the fabric.

## Not checked

The crossings and the pin timing were not read from a routed whole design,
because no full place and route was run for this unit.
