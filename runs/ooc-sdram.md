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

## Stop decision from registers

In a routed complete design the SDRAM core clock (`sdram_clk_core`)
reached 65.3 MHz. Its worst path, 15.31 ns with 2.54 ns of logic in 11
LUT levels, ran from the capture state through the write request, the
controller's command decision and accept, the write count and the stop
decision back into the enables of the capture state. The SDRAM pins lie
along the top edge, so this logic is spread along the top rows and every
level costs about 1 ns of routing. Out of context the same chain was the
worst path, 7 LUT levels deep:

```
Info:   clk-to-q  0.46  0.46 Source u_controller.reads_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  6.40 Source u_controller.command_LUT4_Z_D_LUT4_C_1_Z_LUT4_D_Z_TRELLIS_FF_DI.DI
Info: 1.92 ns logic, 4.48 ns routing
```

The controller now decides from registers alone whether a write or a
read would be taken (`write_ready`, `read_ready`), so `port_accept` is
one gate after `port_valid` and `port_write`. The test `phase == RUN` and
the OR of the read return shift register are registers of their own, and
the timers are updated from the decision flags instead of a second decode
of the command code. The capture registers its write request a clock
ahead and knows before the accept whether the word offered is the last
one. It is either the trigger word with CAPTURE_POST at 0, told by a flag
that is set on the host side and travels beside the value in the command
snapshot, or the last counted word, told by `remaining_zero` beside
`remaining`. The stop is then one gate after the accept. No command, word,
address or status moves to another clock.

`make formal-capture-equiv` proves the new capture and controller equal
to revision a438f60 with the yosys `equiv_make`, `equiv_simple` and
`equiv_induct` passes, over all 69,039 signals that the two copies share
(about a minute). Before the proof, the reference is given names for
`phase == RUN` and `remaining == 0`, so that the new registers are
matched, and it takes the CAPTURE_POST flag into its own snapshot and
stops on it. `make test-capture-flag` proves with `abc pdr`, from reset,
that the flag equals the compare of CAPTURE_POST after the snapshot. The
existing benches pass unchanged: `make test-sdram` (31, 10 and 11
checks), `test-sdram-checks`, `test-sdram-model` (34 cases),
`test-capture` (4 cases), `sim-capture-rate`, `test-resets` (11 cases)
and `test-top` (15 cases).

Both checks were seen to fail on bad copies. The equivalence fails on a
capture that stops one word late when CAPTURE_POST is 2 or more
(`make formal-capture-equiv-checks`) and, run by hand with
`formal/capture/equiv.sh`, on a controller that takes writes while a read
is returning, and the flag proof fails at step 11 on
a flag that leaves out bit 0.

| Clock, target 133 MHz | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 |
|---|---|---|
| sdram_clk | 156.3, 145.4, 144.2 MHz | 171.1, 181.3, 179.3 MHz |
| core_clk | 197.6, 219.9, 218.8 MHz | 212.5, 217.8, 199.1 MHz |
| host_clk | 228.2, 200.0, 218.3 MHz | 222.6, 203.5, 230.3 MHz |

| Worst sdram_clk path and size | Before | After |
|---|---|---|
| LUT levels, seeds 1, 2, 3 | 7, 7, 7 | 4, 4, 5 |
| Delay, seeds 1, 2, 3 | 6.40, 6.88, 6.94 ns | 5.84, 5.52, 5.58 ns |
| Deepest LUT path into an SDRAM-clock register | 7 | 5 |
| Logic cells (TRELLIS_COMB) | 869 | 920 |
| Flip-flops | 1,177 | 1,183 |

The worst path of seed 1 now runs from the registered write request
through the accept and the stop into the enables of the capture state:

```
Info:   clk-to-q  0.46  0.46 Source writing_TRELLIS_FF_Q.Q
Info: 1.29 ns logic, 4.55 ns routing
Info: Max frequency for clock 'sdram_clk': 171.12 MHz (PASS at 133.00 MHz)
```

The runs are `scripts/ooc.sh` as `make ooc-sdram` gives it, with
`-- 2` and `-- 3` for the other seeds. The LUT levels into the registers
come from `scripts/lut_depth.py` on the synthesized netlist, for example
`scripts/lut_depth.py build/sdram/ooc/trace_capture.json sdram_clk`.

### Whole design

In the whole design the gain is smaller. `syn/synth.sh` on the sources of
`make synth` gives a deepest LUT path into a `sdram_clk_core` register of
10 levels before (24 register inputs at 10) and 9 after (4 at 9, 15 at
8), while the same RTL out of context gives 7 and 5. The whole design is
mapped in one ABC run, which appears to keep every path only as short as
the slowest path of the netlist needs and to map the SDRAM logic deeper
for area. A delay target of 1 ns for ABC (`scratchpad -set abc9.D 1000`
ahead of the same synthesis) gave the same LUT count and the same depths.
A copy with `(* keep *)` on `write_ready`, `read_ready`,
`port_accept`, `last_word` and `stopping` reached 9 levels in the whole
design (8 into the capture state) and was left out.

### Not checked

No place and route of the complete design was run, so it is not known
whether `sdram_clk_core` now reaches 100 MHz. With 9 LUT levels in the
whole-design netlist it probably does not.

The equivalence proof models the asynchronous resets as synchronous ones
and compares copies that start from the same register contents, those
without a reset included. `equiv_induct` proves that the copies never
part once they agree, and the base case rests on the reset values, with
which the new registers agree. The flag proof covers a copy of the
snapshot with the capture's 31-bit layout, not the capture itself.
