#!/usr/bin/env python3
"""Releases the CIN of carry chains that make their own carry, and the
COUT of chain tails that nothing reads.

syn/ccu2c_alu_map.v starts every chain with a carry generator in the lower
half of its first CCU2C: that half's propagate LUT4 is 0 (INIT0[15:8] = 0
with D0 tied high), so its carry out does not depend on CIN. yosys ties the
unconnected CIN to constant 0, and nextpnr-ecp5 then adds a feed-in cell for
it. This script marks such CINs undriven ("x") in the yosys JSON netlist, so
nextpnr leaves them unconnected and adds nothing. A CIN is released only when
the cell proves it unused: INIT0[15:8] all zero, D0 tied to 1 and
INJECT1_0 "NO" (with "YES" the sum would still read nothing from CIN, but
the mapping never makes it).

nextpnr-ecp5 also adds a feed-out cell after the last CCU2C of a chain whose
COUT is connected to any net, even one that nothing reads, and yosys names a
net for every output. A COUT bit that no cell input and no module port
reads is marked undriven too.

usage: syn/release_cin.py NETLIST.json   (rewritten in place)
Prints how many chain heads and tails were released. A netlist with carry
cells but no chain head to release fails, since the mapping makes a
generator at every head.
"""
import json
import sys


def init_bits(value):
    """A yosys JSON parameter value: a binary string, MSB first."""
    if isinstance(value, int):
        return format(value, "016b")
    return value.rjust(16, "0")


def main():
    path = sys.argv[1]
    with open(path) as f:
        netlist = json.load(f)
    released = kept_const = tails = carries = 0
    for module in netlist["modules"].values():
        read = set()
        for port in module.get("ports", {}).values():
            if port["direction"] != "input":
                read.update(b for b in port["bits"] if isinstance(b, int))
        for cell in module.get("cells", {}).values():
            dirs = cell.get("port_directions", {})
            for name, bits in cell["connections"].items():
                if dirs.get(name, "input") != "output":
                    read.update(b for b in bits if isinstance(b, int))
        for cell in module.get("cells", {}).values():
            if cell["type"] == "CCU2C":
                cout = cell["connections"].get("COUT", [])
                if len(cout) == 1 and isinstance(cout[0], int) and cout[0] not in read:
                    cell["connections"]["COUT"] = ["x"]
                    tails += 1
            if cell["type"] != "CCU2C":
                continue
            carries += 1
            conn = cell["connections"]
            cin = conn.get("CIN", [])
            if len(cin) != 1 or cin[0] not in ("0", "1"):
                continue
            params = cell["parameters"]
            init0 = init_bits(params.get("INIT0", "0"))
            inject = params.get("INJECT1_0", "YES")
            d0 = conn.get("D0", [])
            if init0[:8] == "0" * 8 and d0 == ["1"] and inject == "NO":
                conn["CIN"] = ["x"]
                released += 1
            else:
                kept_const += 1
    if carries and not released:
        sys.exit(f"release_cin: {carries} CCU2C cells but no chain head released in {path}")
    with open(path, "w") as f:
        json.dump(netlist, f)
    print(f"release_cin: {released} chain heads released, "
          f"{kept_const} constant CINs kept, {tails} unread chain tails released")


if __name__ == "__main__":
    main()
