#!/usr/bin/env python3
"""Puts the clocks and the busiest flip-flop resets and enables on global networks.

nextpnr-ecp5 inserts a DCCA global buffer on every net with five or more
clock loads and routes each onto one of the 16 global networks. Only
networks 0 to 7 can reach slice inputs other than clocks (LSR, CE, and the
clock pins of block RAM and multipliers), and nextpnr hands out the lowest
free network to each buffer in turn, its own buffers first. A clock that
reaches only flip-flop and I/O-register clocks therefore takes one of the
eight networks that resets and enables could use, and a buffer that finds
networks 0 to 7 taken is left off the global networks altogether.

This script inserts the buffers in the yosys JSON netlist itself, so that
nextpnr adds none:

* every net with at least five clock loads, and every PLL output with a
  clock load, gets a DCCA, with all its loads except PLL feedback moved to
  the buffered net (nextpnr promotes such PLL outputs too);
* the nets with the most TRELLIS_FF LSR and CE loads (at least MIN_LOADS)
  get one each, as many as networks 0 to 7 leave after the clocks that need
  them, and only their LSR and CE loads move; LUT, block RAM and DSP loads
  stay in general routing.

nextpnr 0.11 hands out the networks in the reverse order of the buffer
names, so the buffers that need networks 0 to 7 are named to come last
("$gbuf$z$...") and the clock-only buffers first ("$gbuf$a$..."). The
buffered nets keep nextpnr's own naming ("$glbnet$NAME") and nextpnr copies
each clock constraint through its DCCA. The logic is unchanged: a DCCA with
CE tied high passes CLKI to CLKO. pnr/pnr.sh checks in each log that every
buffer was given a network.

usage: syn/global_buffers.py NETLIST.json [MIN_LOADS]   (rewritten in place)
"""
import json
import sys

NETWORKS = 16
FABRIC_NETWORKS = 8

# clock pins as nextpnr counts them for promotion, and the subset that
# global networks 8 to 15 can also reach
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_DPR16X4", "WCK"), ("DP16KD", "CLKA"), ("DP16KD", "CLKB"),
              ("MULT18X18D", "CLK0"), ("MULT18X18D", "CLK1"), ("MULT18X18D", "CLK2"), ("MULT18X18D", "CLK3"),
              ("IDDRX1F", "SCLK"), ("ODDRX1F", "SCLK"), ("IDDRX2F", "SCLK"), ("ODDRX2F", "SCLK")}
CLOCK_ONLY_PINS = {("TRELLIS_FF", "CLK"), ("IDDRX1F", "SCLK"), ("ODDRX1F", "SCLK")}
FEEDBACK_PINS = {("EHXPLLL", "CLKFB")}


def main():
    path = sys.argv[1]
    min_loads = int(sys.argv[2]) if len(sys.argv) > 2 else 256
    with open(path) as f:
        netlist = json.load(f)
    tops = [m for m in netlist["modules"].values()
            if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        sys.exit(f"global_buffers: expected one top module in {path}, found {len(tops)}")
    top = tops[0]
    cells = top["cells"]
    if any(cell["type"] == "DCCA" for cell in cells.values()):
        sys.exit(f"global_buffers: {path} already holds DCCA cells")

    # name every net and find the highest bit number in use
    highest = 1
    names = {}
    for name, info in top["netnames"].items():
        for bit in info["bits"]:
            if isinstance(bit, int):
                highest = max(highest, bit)
                if bit not in names or (info.get("hide_name", 0), len(name)) < (0, len(names[bit])):
                    names[bit] = name
    for port in top.get("ports", {}).values():
        highest = max([highest] + [b for b in port["bits"] if isinstance(b, int)])

    # list the loads of every net, and the PLL outputs
    loads = {}
    pll_outputs = set()
    for cname, cell in cells.items():
        dirs = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    highest = max(highest, bit)
                    if dirs.get(pin) == "input":
                        loads.setdefault(bit, []).append((cname, pin))
                    elif cell["type"] == "EHXPLLL":
                        pll_outputs.add(bit)

    def kind(load):
        return (cells[load[0]]["type"], load[1])

    # pick the clocks, those that need networks 0 to 7 first
    clocks = []
    for bit, users in loads.items():
        clock_loads = sum(kind(u) in CLOCK_PINS for u in users)
        if clock_loads >= 5 or (clock_loads and bit in pll_outputs):
            moved = [u for u in users if kind(u) not in FEEDBACK_PINS]
            fabric = any(kind(u) not in CLOCK_ONLY_PINS for u in moved)
            clocks.append((not fabric, names.get(bit, f"bit{bit}"), bit, moved))
    clocks.sort()
    fabric_clocks = sum(not only for only, _, _, _ in clocks)
    if fabric_clocks > FABRIC_NETWORKS or len(clocks) > NETWORKS:
        sys.exit(f"global_buffers: {len(clocks)} clocks, {fabric_clocks} of them beyond flip-flops, do not fit")

    # pick the control nets for the networks that are left
    control = []
    for bit, users in loads.items():
        moved = [u for u in users if kind(u) in {("TRELLIS_FF", "LSR"), ("TRELLIS_FF", "CE")}]
        if len(moved) >= min_loads and bit not in {c[2] for c in clocks}:
            control.append((-len(moved), names.get(bit, f"bit{bit}"), bit, moved))
    control.sort()
    control = control[:min(FABRIC_NETWORKS - fabric_clocks, NETWORKS - len(clocks))]

    # insert the buffers
    chosen = [("a" if only else "z", name, bit, moved, "clock") for only, name, bit, moved in clocks]
    chosen += [("z", name, bit, moved, "control") for _, name, bit, moved in control]
    for group, name, bit, moved, role in chosen:
        highest += 1
        cells[f"$gbuf${group}${name}"] = {
            "hide_name": 1,
            "type": "DCCA",
            "parameters": {},
            "attributes": {},
            "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
            "connections": {"CLKI": [bit], "CE": ["1"], "CLKO": [highest]},
        }
        top["netnames"][f"$glbnet${name}"] = {"hide_name": 1, "bits": [highest], "attributes": {}}
        for cname, pin in moved:
            cells[cname]["connections"][pin] = [highest]
        networks = "0 to 7" if group == "z" else "any"
        print(f"global_buffers: {role} {name}, {len(moved)} loads, networks {networks}")

    with open(path, "w") as f:
        json.dump(netlist, f)


if __name__ == "__main__":
    main()
