#!/usr/bin/env python3
"""Logic cells per module from the yosys stat report of a synth_ecp5 -noflatten run.

usage: syn/module_cells.py STAT_REPORT

A module's logic cells are its LUT4 plus two per CCU2C, as nextpnr-ecp5 counts
TRELLIS_COMB before it adds feed-through cells. Instances of one module are
added up under the module name. The script fails on a report without module
sections, and on a module whose cell types do not add up to its cell count,
which is what an unexpected primitive gives.
"""
import re
import sys

KNOWN = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")
WRAPPERS = ("ebr_block", "mem_sdp", "mem_dp2")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: module_cells.py STAT_REPORT")
    text = open(sys.argv[1]).read()
    parts = re.split(r"^=== (.+?) ===$", text, flags=re.M)
    totals = {}
    for name, body in zip(parts[1::2], parts[2::2]):
        if name == "design hierarchy":
            break
        module = name.split("$")[0]
        if module in WRAPPERS:
            module = "memory wrappers"

        # every cell of the module must be of a known type, and a module without a
        # cell count line holds no cells of its own
        cells = re.search(r"^\s+(\d+) cells\s*$", body, flags=re.M)
        types = dict((cell, int(count)) for count, cell in
                     re.findall(r"^\s+(\d+)\s+(\w+)\s*$", body, flags=re.M) if cell in KNOWN)
        if sum(types.values()) != (int(cells.group(1)) if cells else 0):
            sys.exit(f"module_cells: the cell types of {name} do not add up to its cell count")

        counts = totals.setdefault(module, dict.fromkeys(KNOWN, 0))
        for cell, count in types.items():
            counts[cell] += count
    if not totals:
        sys.exit(f"module_cells: no module sections in {sys.argv[1]}")

    # print the table, largest module first
    rows = sorted(totals.items(), key=lambda item: -(item[1]["LUT4"] + 2 * item[1]["CCU2C"]))
    print(f"{'module':<18}{'cells':>7}{'LUT4':>7}{'CCU2C':>7}{'FF':>7}{'LUTRAM':>7}{'DP16KD':>7}")
    sums = [0] * 6
    for module, c in rows:
        values = (c["LUT4"] + 2 * c["CCU2C"], c["LUT4"], c["CCU2C"], c["TRELLIS_FF"],
                  c["TRELLIS_DPR16X4"], c["DP16KD"])
        sums = [a + b for a, b in zip(sums, values)]
        print(f"{module:<18}" + "".join(f"{v:>7}" for v in values))
    print(f"{'total':<18}" + "".join(f"{v:>7}" for v in sums))


main()
