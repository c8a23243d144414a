#!/usr/bin/env python3
"""Pin plan check against the Trellis device database."""
import json
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
LVDS_BANKS = {2, 3, 6, 7}
VOLTAGE = {"LVCMOS25": 2.5, "LVDS": 2.5, "LVCMOS33": 3.3}


def fail(message):
    print(f"check_pins: FAIL {message}")
    return 1


def main(lpf_path, top_path):
    with open(DATABASE) as handle:
        database = json.load(handle)
    package = database["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}

    # collect top-level ports, one entry per bit
    top = open(top_path).read()
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:logic|wire)\s*(\[(\d+):0\])?\s*(\w+)\s*,?\s*$", top, re.M):
        width = int(match.group(3)) + 1 if match.group(2) else 1
        name = match.group(4)
        ports += [f"{name}[{i}]" for i in range(width)] if match.group(2) else [name]
    if len(ports) < 100:
        return fail(f"only {len(ports)} port bits parsed from {top_path}")

    sites, standards = {}, {}
    for line in open(lpf_path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        located = re.match(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', line)
        buffered = re.match(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', line)
        if located:
            sites[located.group(1)] = located.group(2)
        elif buffered:
            standards[buffered.group(1)] = buffered.group(2)
        elif not re.match(r"(FREQUENCY|BLOCK) ", line):
            return fail(f"unparsed line: {line}")

    errors = 0
    bank_voltage = {}
    used = {}
    for port in ports:
        if port not in sites or port not in standards:
            errors += fail(f"{port} has no site or I/O standard")
            continue
        site, standard = sites[port], standards[port]
        if site not in package:
            errors += fail(f"{port} on {site}, not a {PACKAGE} I/O")
            continue
        if site in used:
            errors += fail(f"{port} and {used[site]} share {site}")
        used[site] = port
        location = package[site]
        info = meta[(location["row"], location["col"], location["pio"])]
        bank, function = info["bank"], info.get("function", "")
        if standard not in VOLTAGE:
            errors += fail(f"{port} has unknown standard {standard}")
            continue
        if bank_voltage.setdefault(bank, VOLTAGE[standard]) != VOLTAGE[standard]:
            errors += fail(f"bank {bank} mixes {bank_voltage[bank]} V and {VOLTAGE[standard]} V at {port}")

        # differential inputs need a true pin of a complete pair on an IDDRX2F-capable side
        if standard == "LVDS":
            complement = {"A": "B", "C": "D"}.get(location["pio"])
            pair = [s for s, l in package.items() if l["row"] == location["row"]
                    and l["col"] == location["col"] and l["pio"] == complement]
            if bank not in LVDS_BANKS or complement is None or not pair:
                errors += fail(f"{port} on {site} is not the true pin of a bonded pair on the left or right side")
            elif pair[0] in sites.values():
                errors += fail(f"{port} complement {pair[0]} is used by another port")
        if port.endswith("dco_p") and "PCLK" not in function:
            errors += fail(f"{port} on {site} is not a PCLK input")
        if port.startswith("osc_") and not function.endswith("_IN") or port.startswith("osc_") and "GPLL" not in function:
            errors += fail(f"{port} on {site} is not a dedicated PLL input")

    extra = set(sites) - set(ports)
    if extra:
        errors += fail(f"constraints for unknown ports {sorted(extra)}")
    if errors:
        print(f"check_pins: {len(ports)} ports, {errors} errors")
        return 1
    print(f"check_pins: {len(ports)} ports placed, banks {sorted(bank_voltage.items())}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
