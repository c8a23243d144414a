#!/usr/bin/env python3
# Synthesized netlist as Verilog for simulation

import argparse
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json", help="netlist written by make synth")
    parser.add_argument("verilog", help="Verilog netlist to write")
    parser.add_argument("--module", default="station_netlist")
    args = parser.parse_args()

    # load the netlist
    with open(args.json) as handle:
        design = json.load(handle)
    top = design["modules"].get("station_top")
    if top is None:
        sys.exit(f"netlist_verilog: no station_top in {args.json}")

    # Give every cell output that the netlist leaves constant a net of its own. The
    # carry-chain release leaves COUT ends at x, which a simulator reads as an output
    # shorted to a constant.
    next_bit = 1 + max(bit for net in top["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    freed = 0
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    bits[index] = next_bit
                    top["netnames"][f"$open${freed}"] = {"hide_name": 1, "bits": [next_bit], "attributes": {}}
                    next_bit += 1
                    freed += 1
    print(f"netlist_verilog: {len(top['cells'])} cells, {freed} constant outputs given open nets", flush=True)

    # Drop the names whose bits no cell or port drives or reads. Synthesis keeps some of
    # them after moving their logic to other nets, and a bench that probed one would read
    # a constant instead of failing to build.
    used = set()
    for port in top["ports"].values():
        used.update(bit for bit in port["bits"] if isinstance(bit, int))
    for cell in top["cells"].values():
        for bits in cell["connections"].values():
            used.update(bit for bit in bits if isinstance(bit, int))
    stale = [name for name, net in top["netnames"].items()
             if all(isinstance(bit, int) and bit not in used for bit in net["bits"])]
    for name in stale:
        del top["netnames"][name]
    print(f"netlist_verilog: {len(stale)} names without a driver or load dropped", flush=True)

    # keep only the top module, renamed, and write it with yosys
    design["modules"] = {args.module: top}
    scratch = args.verilog + ".json"
    with open(scratch, "w") as handle:
        json.dump(design, handle)
    env = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-p", f"read_json {scratch}; write_verilog -noattr {args.verilog}"],
                   check=True, env=env)
    os.unlink(scratch)
    print(f"netlist_verilog: wrote {args.verilog}", flush=True)


if __name__ == "__main__":
    main()
