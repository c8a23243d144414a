#!/usr/bin/env python3
# LUT levels into the flip-flops of one clock
# usage: scripts/lut_depth.py NETLIST.json CLOCK_NET [COUNT]
import json
import sys
from collections import Counter

netlist, clock = sys.argv[1], sys.argv[2]
count = int(sys.argv[3]) if len(sys.argv) > 3 else 10

design = json.load(open(netlist))
top = next(m for m in design["modules"].values() if m["attributes"].get("top"))
cells = top["cells"]

# name each bit after its shortest net name that synthesis did not make up
names = {}
for name, net in top["netnames"].items():
    made_up = "LUT4" in name or "TRELLIS" in name or name.startswith("$")
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or (made_up, len(name)) < names[bit][0]):
            names[bit] = ((made_up, len(name)), name)
names = {bit: entry[1] for bit, entry in names.items()}

driver = {}
for name, cell in cells.items():
    for port, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][port]:
                driver[bit] = cell


def source(cell):
    # the RTL line of a cell, as file:line
    text = cell["attributes"].get("src", "").split("|")[0].split("/")[-1]
    return text.split(".")[0] + ":" + text.split(":")[1].split(".")[0] if ":" in text else "?"


# Count LUT4 levels back to a register, input or constant. A carry chain adds no level,
# because its cells are much faster than a LUT and routed on dedicated wires.
levels = {}


def depth(bit):
    if not isinstance(bit, int) or bit not in driver:
        return 0, "input"
    if bit in levels:
        return levels[bit]
    levels[bit] = (0, "loop")
    cell = driver[bit]
    if cell["type"] == "LUT4":
        inputs, step = "ABCD", 1
    elif cell["type"] == "CCU2C":
        inputs, step = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), 0
    else:
        levels[bit] = (0, source(cell))
        return levels[bit]
    deepest = max((depth(cell["connections"][pin][0]) for pin in inputs if pin in cell["connections"]),
                  key=lambda entry: (entry[0], entry[1] != "input"))
    levels[bit] = (deepest[0] + step, deepest[1])
    return levels[bit]


ends = []
for cell in cells.values():
    if cell["type"] != "TRELLIS_FF" or names.get(cell["connections"]["CLK"][0]) != clock:
        continue
    for pin in ("DI", "CE", "LSR"):
        if pin in cell["connections"]:
            level, start = depth(cell["connections"][pin][0])
            ends.append((level, f"{source(cell)}.{pin}", start))

if not ends:
    sys.exit(f"lut_depth: FAIL, no flip-flop on clock {clock}")

ends.sort(key=lambda end: -end[0])
print(f"lut_depth: {len(ends)} flip-flop inputs on {clock}, deepest {ends[0][0]} LUT levels")
print("lut_depth: inputs per level " + ", ".join(f"{level}: {number}"
                                              for level, number in sorted(Counter(e[0] for e in ends).items(), reverse=True)[:4]))
for level, end, start in ends[:count]:
    print(f"lut_depth: {level:2d} {end} from {start}")
