# Air-shower station prototype

This repository holds the pre-silicon prototype of the air-shower radio
station ASIC on a Lattice LFE5U-85F (speed grade 7, CABGA554). Eight
antenna channels are captured at 180 MS/s from two quad 12-bit LVDS ADCs,
channelized, cleaned of narrowband RFI, rebuilt, turned into Hilbert
envelopes and summed into eight beams. A threshold on any beam freezes a
pre-trigger trace of all channels, which leaves the station over gigabit
Ethernet. The core (`rtl/core`) is the silicon RTL and runs here at
60 MHz, one window of 4,096 samples per channel in three.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Behaviour, arithmetic, formats and derived figures |
| `doc/interface.rst` | Ports, registers and packet formats |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the register protocol and buffer ownership |
| `doc/pins.rst` | Pin and bank plan, clock and reset plan |

## Layout

| Folder | Contents |
|---|---|
| `rtl/core` | Station core (silicon RTL) |
| `rtl/wrap` | Memory wrappers, generic and ECP5 |
| `rtl/shell`, `rtl/top` | Lane receivers, time base, speed bridge, clocks, top level |
| `rtl/host` | Ethernet port, register bus, event streamer, station control |
| `rtl/ecp5_models` | Simulation models of the ECP5 primitives used |
| `coeffs` | Filter coefficient generator and its generated tables |
| `model` | Bit-exact reference model (Python) |
| `formal/murphi` | Protocol models |
| `tb` | Testbenches |
| `constraints` | LPF pin and clock constraints |
| `runs` | Records of runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It lints the RTL, runs the reference model's tests and the unit and
top-level testbenches, synthesizes the whole design with yosys and packs
it for the device with nextpnr. It needs verilator, iverilog, yosys,
nextpnr-ecp5 and ecppack on the PATH and Debian's python3-numpy,
python3-scipy and python3-pytest, which `.ci/run` installs.

Runs outside CI:

| Command | What it does |
|---|---|
| `make full` | Full-size place and route on four seeds and the long simulations |
| `make model` | Murphi model checks (needs the rumur package) |

## Status

Work in progress. See the known issues below.

## Known issues

To be filled in as results arrive.
