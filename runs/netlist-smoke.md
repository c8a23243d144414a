# Netlist smoke test and four-state run after reset

## Netlist in the top-level bench

`make test-netlist` takes the JSON that `make synth` writes
(`build/shell/syn/station_top.json`, after `syn/release_cin.py` and
`syn/global_buffers.py`), turns it into Verilog with
`tb/netlist/netlist_verilog.py` and runs case 1 of the top-level bench
(pulse at a known sample) on it. The script renames the module to
`station_netlist` and gives each cell output that the netlist leaves at a
constant a net of its own, because the carry-chain release leaves 1,343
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
therefore not run on the netlist. The names of the core's first-sample
flag and register request are lost in synthesis, so the wrapper takes a
window start as a valid sample with a new tag and counts no first-cycle
requests.

| Step | Time |
|---|---|
| `make synth` | 271 s |
| JSON to Verilog (84 MB, 106,908 cells) | 15 s |
| Verilator, four threads | 902 s (elaboration 31 s, conversion 422 s, C++ 421 s) |
| Simulation speed | 7.6 µs of simulated time a second |

Because the build alone takes 15 minutes, `test-netlist` is a full-size
target outside `make test`.

### Result

Case 1 fails on the netlist and is listed in
`tb/netlist/known_failures.txt`. The station never answers the first ARP
request, 30 µs after start:

```
FAIL 1 pulse at a known sample: ARP reply differs from the model (32 s)
```

A second build with start-up messages in the wrapper printed none of
them, not even the release of the host reset, so the host domain of the
netlist is not seen leaving reset. The cause was not found. The
connections of the host PLL, the reset synchronizer and the global
buffers read correctly in the Verilog. A run of the netlist in Icarus,
to trace the reset, was started but not finished. Because the case does
not pass, the check on a broken netlist (a CCU2C INIT or a DP16KD
parameter edited in a copy) was not run either, and no such target is
kept.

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
