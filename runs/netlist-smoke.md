# Netlist smoke test and four-state run after reset

## Netlist in the top-level bench

`make test-netlist` takes the JSON that `make synth` writes
(`build/shell/syn/station_top.json`, after `syn/release_cin.py` and
`syn/global_buffers.py`), turns it into Verilog with
`tb/netlist/netlist_verilog.py` and runs case 1 of the top-level bench
(pulse at a known sample) on it. The script renames the module to
`station_netlist` and gives each cell output that the netlist leaves at a
constant a net of its own, because the carry-chain release leaves about 1,350
COUT ends at `x`, which Verilator rejects as an output shorted to a
constant. `tb/netlist/station_top.sv` wraps the netlist under the name and
parameters that `tb_top.sv` instantiates.

The cells come from these models:

| Cells | Model |
|---|---|
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | yosys share folder, `ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh`, read at run time with `NO_INCLUDES` |
| DP16KD, MULT18X18D, EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, IDDRX1F, ODDRX1F, DCCA | `rtl/ecp5_models` |
| `$_TBUF_` (MDIO) | `tb/netlist/tristate.sv` |

`ecp5/cells_sim.v` itself is not read, because its DP16KD is a blackbox
and would clash with the project's model. The netlist holds 202 DP16KD,
of which 148 come from the yosys block RAM mapping with INITVAL contents,
`RESETMODE` ASYNC and `CLKAMUX`/`CLKBMUX`, so the DP16KD model now takes
these parameters. It stops the simulation if an asynchronous reset is
ever asserted. All 152 MULT18X18D are unregistered (`REG_*_CLK` NONE) with
constant sign flags, which is all that `rtl/ecp5_models/mult18x18d.sv`
models. `make test-mult18x18d` checks it against plain multiplication
(80,144 products in the four sign modes) and fails on a copy that takes
the sign of B from SIGNEDA (20,050 products differ).

The netlist keeps the default PHY reset of 10 ms and start-up wait of
50 ms. The wrapper releases the PHY model's reset after the bench's
`PHY_RESET_CLOCKS`, because the straps of the PHY model already give the
delays that the start-up writes select. The start-up MDIO writes are
therefore not run on the netlist, and the `$_TBUF_` model of MDIO is
not exercised.

Synthesis keeps many names on bits that no cell drives or reads: 1,525
whole names, among them `host_rst_n`, `lane_left_rst_n`,
`lane_right_rst_n` and `u_host.rx_rst_n`, while the flip-flops behind
them drive nets with generated names. `netlist_verilog.py` drops these
names, so that a wrapper probing one fails to build instead of reading a
constant. The wrapper takes the host reset from its own copy of the last
synchronizer stage, clocked by `host_clk` from `u_host_reset.chain[14]`
and cleared by `host_locked`, and gives the bench these probes:

| Probe | Source in the wrapper |
|---|---|
| `host_clk`, `core_clk`, `core_rst_n`, `in_valid`, `in_tag`, `buf_full`, `core_reg_addr`, `core_reg_wdata`, `core_reg_rdata`, `u_host.hold`, `u_host.bridge_we`, `u_host.bridge_addr`, `u_core.probe`, `u_host.pins.rx_sampled` | netlist nets of the same name |
| `host_rst_n` | copy of the last host reset stage |
| `in_first` | a valid sample with a new tag |
| `core_reg_req`, `core_reg_we`, `core_reg_ack`, `u_host.bridge_req`, `u_host.bridge_ack`, `u_host.bridge_ok`, `u_core.trigger_pulse` | held at 0, no name in the netlist |
| `core_hold`, `u_clocks.u_sdram_pll.LOCK` | held at 1, no name in the netlist |

The register-access, refusal and hold-level logs of the bench are
therefore empty on the netlist. `tb/netlist/reset_hooks.sv` replaces the
reset hooks and stops the bench if a case asks for an outage, a release
frame or the reset counts, so only cases without them can run there.

| Step | Time, earlier build | Time, commit 0c8e7c4 |
|---|---|---|
| `make synth` | 271 s | 272 s |
| JSON to Verilog | 15 s (106,908 cells) | 13 s (110,056 cells) |
| Verilator | 902 s on four threads (elaboration 31 s, conversion 422 s, C++ 421 s) | 1,054 s on two threads (elaboration 27 s, conversion 349 s, C++ 651 s) |
| Simulation speed | 7.6 µs of simulated time a second | 6.4 µs of simulated time a second |

Because the build alone takes 15 minutes, `test-netlist` is a full-size
target outside `make test`.

### Result

Case 1 passes on the netlist of commit 0c8e7c4 (RTL unchanged since
ae60b2d), 262 s of run time after a build of 1,054 s on two threads. It
was listed as a known failure before:

| Run | Result |
|---|---|
| Before, netlist bench of ae60b2d | does not build (40 errors, names of `tb_top.sv` and the reset hooks missing in the wrapper) |
| Before, as recorded earlier | FAIL, no ARP reply at 30 us, no start-up message |
| After | PASS 1 pulse at a known sample (262 s) |
| Spoiled copy, LUT before `rgmii_txd[0]` inverted (`make test-netlist-broken`) | FAIL, `frame at 31.854 us without preamble and SFD` (7 s), as it must |

The start-up messages of the passing run:

```
station_top netlist: host reset released at 0.644 us
station_top netlist: PHY reset released at 10.652 us
station_top netlist: first receive nibble at 30.026 us
station_top netlist: first transmit nibble at 31.278 us
station_top netlist: core reset released at 254.070 us
sdram_model: summary at 1669.1120 us: 0 violations, 1 initializations, 0 restarts, ...
```

The cause of the earlier failure was the bench. The wrapper took the host
reset from `u_host.management.rst_n`, one of the names without a driver,
so it saw the host domain held in reset for ever and never released the
PHY model's reset. The netlist itself then held `phy_reset_n` low for
its full 10 ms, and the PHY model passed no frame, so the ARP request at
30 us went unanswered and no start-up message appeared. The netlist was
sound: its host PLL and DCCA models run, the host reset is released
31 ns earlier than the 0.675 us of the four-state RTL run, and the
1,435 carry-chain heads that `release_cin.py` leaves with an unknown CIN
read it only in a sum output that nothing uses.

Two checks were seen failing on a bad input. The spoiled copy above
fails the case at the first reply, and a copy of the wrapper that reads
`netlist.host_rst_n` again stops Verilator at elaboration (`Can't find
definition of 'host_rst_n' in dotted variable/method: 'netlist.host_rst_n'`),
since that name is now dropped. The spoiled build took 820 s on
three threads, so `make test-netlist-broken` is a full-size target like
`make test-netlist`.

The four-state RTL run and the netlist run were not compared signal by
signal. The netlist run covers one case, ends 1.67 ms after start, and
never reaches the start-up MDIO writes.

## Four-state run after reset

`make test-four-state` elaborates the RTL of `station_top` with the yosys
front end (`read_slang`, `proc`, `bwmuxmap`, no optimization) into plain
Verilog, since Icarus cannot parse the project's SystemVerilog, and runs
it in Icarus with four-state values. The bench drives both oscillators,
RXC and both ADCs' bit and frame clocks with the lanes at zero, waits for
the host and SDRAM resets to release (0.675 µs) and then samples every
output once a nanosecond for 5 µs. The SDRAM data bus is left out because
nothing drives it on the pins, and MDIO is read through its board
pull-up. EHXPLLL and DELAYF come from `tb/netlist/icarus_models.sv`,
because the project's models use a reference port and automatic
variables in a fork, which Icarus does not support.

Station control keeps the core in reset until both sides have trained,
which takes longer than the run, so the core domain is checked while held
and the lanes while training.

| Run | Result |
|---|---|
| First run, PLL lock low from time zero | FAIL, 5,000 of 5,000 samples unknown (`rgmii_txd[0]`, `phy_mdc`, `phy_mdio`, three `led` bits) |
| PLL lock dropped 1 ps after time zero | PASS, no unknown output in 5,000 samples |
| Copy with the PHY reset pin reset to `x` (`make test-four-state-broken`) | FAIL, as it must |

The first failure was a time-zero race of the bench. The lock went low at
time zero, before the asynchronous resets behind it waited for the edge,
so no register of the host domain was reset. The Icarus PLL model now
drops its lock one step after time zero.

At the end of the passing run 21,458 of 48,822 nets are still unknown,
nearly all in the core (held in reset) and in memories. Among them are the
units whose registers have no reset by design: 17 nets of the time
bases (among them the offset registers), 200 of the pulse detectors'
serial state and 939 of the beamformer. None of them reaches an
output in the run. The run does not cover the core after its release,
nor the Verilator-specific code that the RTL keeps under `ifdef VERILATOR`.
