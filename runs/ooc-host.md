# Host side out of context

The host side (`host_side`, every file of `rtl/host`) was synthesized with
`synth_ecp5 -nowidelut` and placed and routed out of context on the
LFE5U-85F, grade 7, CABGA554, with the static placer. nextpnr applies the
`--freq` target to every clock, so `rgmii_rxc` (125 MHz in use) and
`core_clk` (60 MHz, bridge core side only) were also timed at 166 MHz. The
RGMII pins use the generic DDR registers (`-GGENERIC_IO=1`), because
IDDRX1F and ODDRX1F need real pins and cannot be placed out of context.

You can repeat the run from a clean checkout with `make ooc-host`, which
runs:

```
scripts/ooc.sh host_side 166 build/host/ooc -GGENERIC_IO=1 \
  rtl/wrap/generic/mem_sdp.sv rtl/wrap/generic/mem_dp2.sv rtl/host/host_pkg.sv \
  rtl/host/async_fifo.sv rtl/host/core_bridge.sv rtl/host/event_streamer.sv \
  rtl/host/frame_builder.sv rtl/host/host_side.sv rtl/host/mac_rx.sv rtl/host/mac_tx.sv \
  rtl/host/packet_engine.sv rtl/host/reg_bus.sv rtl/host/reset_sync.sv rtl/host/rgmii_io.sv \
  rtl/host/second_counter.sv rtl/host/station_control.sv rtl/host/sync_bits.sv
```

The target exits non-zero while any clock misses 166 MHz.

## Result

The host clock misses its target. In the final run synthesis took 44 s
and placement and routing 3 minutes (earlier runs took up to 12 minutes
in the router).

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| host_clk | 166 MHz | 128.2 MHz | 120.4 MHz | fails |
| rgmii_rxc | 166 MHz | 190.8 MHz | 191.9 MHz | passes |
| core_clk | 166 MHz | 295.5 MHz | 279.7 MHz | passes |

Seed 2 was run on the design of run 10 below. The later changes staged
the receive checksum adder and one request check, and restarted the
event buffer scan after every choice.

| Resource | Used | Estimate in the requirements |
|---|---|---|
| LUT4 (including both halves of every CCU2C) | 8,231 | 2,600 (Ethernet port and register bus) |
| TRELLIS_FF | 4,697 | |
| DP16KD | 6 | 6 |
| MULT18X18D | 0 | 0 |

The crossings routed well inside one period of the receiving clock:

```
Info: Max delay posedge core_clk  -> posedge host_clk : 1.60 ns
Info: Max delay posedge host_clk  -> posedge core_clk : 1.33 ns
Info: Max delay posedge host_clk  -> posedge rgmii_rxc: 1.30 ns
Info: Max delay posedge rgmii_rxc -> posedge host_clk : 1.34 ns
```

The worst path of the final run is the choice between the last two PPS
records for the event header: a 4:1 multiplexer of the 48-bit buffer tags
followed by a 48-bit subtraction.

```
Info:   clk-to-q  0.46  0.46 Source streamer.buffer_TRELLIS_FF_Q_1.Q
Info:    routing  2.14  2.60 Net buf_free_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_1_Z_LUT...
Info:      setup  0.00  7.80 Source ..._CCU2C_CIN_S1_LUT4_D_Z_TRELLIS_FF_DI.DI
Info: 3.28 ns logic, 4.52 ns routing
ERROR: Max frequency for clock  'host_clk': 128.22 MHz (FAIL at 166.00 MHz)
```

## Runs

Every run kept the full design: the 2,048-entry receive FIFO, the two
256-word areas of the response cache, all 256 master copies and four
event buffers. Figures are the final ones of each nextpnr run, seed 1.

| Run | Change | host_clk | rgmii_rxc | core_clk |
|---|---|---|---|---|
| 1 | first complete build | 73.1 | 91.5 | 230.4 |
| 2 | second count compares in two register stages, FIFO level and room flag registered | 83.8 | 127.4 | 260.7 |
| 3 | receive checks, request comparisons and burst address check staged, TX padding flag registered | 78.9 | 136.0 | 245.8 |
| 4 | every block RAM output registered before any logic | 85.0 | 135.5 | 250.3 |
| 5 | event buffer scan pipelined, host read mux split by page, Gray decode as a parity tree | 114.3 | 202.5 | 346.0 |
| 6 | station status registered | 109.5 | 189.5 | 252.1 |
| 7 | checksum words of the frame builder registered before the adder | 101.1 | 225.7 | 286.5 |
| 8 | receive header capture one cycle behind the FIFO pop | 121.7 | 194.4 | 350.4 |
| 9 | event header sent through a shift register, PPS record choice registered | 117.1 | 225.7 | 270.9 |
| 10 | payload stream registered at the frame builder, header bytes written a cycle after selection | 119.4 | 204.3 | 274.8 |
| 11 | one adder per receive checksum with its operand chosen ahead | 115.7 | 154.3 | 226.9 |
| 12 | receive checksum operand registered | 121.1 | 204.5 | 323.8 |
| 13 | UDP length and magic checked with the other frame checks | 129.2 | 197.7 | 339.1 |
| 14 | event buffer scan restarted at buffer 0 after every choice (a correctness fix) | 128.2 | 190.8 | 295.5 |

Run 11 failed `rgmii_rxc` on the release of the receive reset into the
falling-edge register of the generic DDR input (3.24 ns in a half period).
That register is an IDDRX1F in the real build.

## Cause and fix

The first build reached 73 MHz on the host clock and 92 MHz on the
receive clock. Three kinds of path were at fault.

Block RAM reads. A DP16KD without its output register has a clock-to-out
of 5.05 ns in the grade 7 timing model:

```
Info:   clk-to-q  5.05  5.05 Source rx_fifo.memory.store.0.0.DOB8
Info:    routing  2.06  7.11 Net fifo_rdata[8]
```

The memory wrappers have a read latency of one cycle, so no logic can
follow a read in the same cycle at 166 MHz. Every memory output of the
host side (receive FIFO, frame store, response cache, master copies, TX
slots) now goes straight into a register, and the state machines read
one cycle earlier.

Wide arithmetic in one cycle. The second count compared the elapsed
count with its window through two subtractors and a comparator, the
receive checks folded the checksums and compared them in the cycle of
the decision, and the burst address check added, decoded and compared in
one cycle. These are now split into register stages (two for the second
count, three for the burst check). The Gray decode of the FIFO pointers
was a 12-deep XOR ripple and is now a parity tree, which took
`rgmii_rxc` from 136 MHz to over 190 MHz.

Fan-out and distance. The remaining paths are 60 to 75% routing. The header
capture of the receive path enabled 464 flip-flops from the FIFO pop, and
the payload stream crossed from the packet engine to the TX slots in one
cycle. Both now pass through a register first. From run 8 on the host
clock moves between 115 and 129 MHz with placement, and each fix moves
the worst path to another routing-bound path of similar length.

## Open items

- The host clock reaches 128 MHz against 166 MHz. That is only 3% above
  the 125 MHz it runs at, and run 11 (115.7 MHz) shows that placement
  alone can take it below. The remaining paths are a few LUT levels, a
  carry chain and 4.5 to 6 ns of routing each. A block RAM read
  without the DP16KD output register leaves under 1 ns of the 6.0 ns
  period for the route into the first register (5.05 ns clock-to-out).
  Closing 166 MHz needs a memory wrapper with the output register (read
  latency two) or a floorplan that keeps the packet engine, the frame
  builder and their block RAMs together, and more register stages on the
  48-bit tag and 32-bit checksum paths. None of these was tried.
- The LUT count is about three times the estimate of the requirements
  (which covers the Ethernet port and register bus, with station control
  on top here). The flattened netlist gives no breakdown by module, and
  none was made. The wide field registers and multiplexers of the packet
  engine and frame builder, the page multiplexers of the register bus and
  the 48-bit tag logic of the event streamer are the likely users.
- IDDRX1F and ODDRX1F were not placed. Their timing against the PHY
  belongs to the top-level build and the RGMII timing budget.
- Only seed 1 was run on the final design.
