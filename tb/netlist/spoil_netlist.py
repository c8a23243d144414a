#!/usr/bin/env python3
# Netlist copy with one transmit LUT inverted

import json
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)
    top = design["modules"]["station_top"]

    # map every net to the cell output that drives it
    drivers = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = name

    # walk back from rgmii_txd[0]: output register, its flip-flop, the LUT4 at its data input
    register = top["cells"][drivers[top["ports"]["rgmii_txd"]["bits"][0]]]
    flop = top["cells"][drivers[register["connections"]["D0"][0]]]
    lut_name = drivers.get(flop["connections"]["DI"][0])
    if register["type"] != "ODDRX1F" or flop["type"] != "TRELLIS_FF" or lut_name is None \
            or top["cells"][lut_name]["type"] != "LUT4":
        sys.exit("spoil_netlist: the transmit path of rgmii_txd[0] is no longer ODDRX1F, TRELLIS_FF, LUT4")

    # invert the LUT, so that bit 0 of every transmitted byte is flipped
    lut = top["cells"][lut_name]
    init = lut["parameters"]["INIT"]
    width = len(init) if isinstance(init, str) else 16
    value = (int(init, 2) if isinstance(init, str) else init) ^ 0xFFFF
    lut["parameters"]["INIT"] = format(value, f"0{width}b")
    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"spoil_netlist: inverted {lut_name}, INIT {init} to {lut['parameters']['INIT']}")


if __name__ == "__main__":
    main()
