#!/usr/bin/env python3
"""Constraint check against the clock plan and the port table."""
# The clock plan of doc/pins.rst gives the derived clocks, and the port table of
# doc/interface.rst gives the oscillator and PHY clock inputs.
import fnmatch
import re
import sys


def fail(message):
    print(f"check_constraints: FAIL {message}")
    return 1


def clock_plan(pins_rst):
    # read the clock plan table: frequency and the LPF constraint it asks for
    text = open(pins_rst).read()
    section = text.split("Clock plan\n----------", 1)
    if len(section) != 2:
        raise SystemExit(fail(f"no clock plan section in {pins_rst}"))
    plan = []
    for line in section[1].splitlines():
        match = re.match(r"^\S+\s+(\d+) MHz\s.*FREQUENCY (PORT|NET) (\S+)\s*$", line)
        if match:
            plan.append((match.group(2), match.group(3), float(match.group(1))))
        elif plan and line.startswith("====="):
            break
    return plan


def port_standards(interface_rst):
    # read the port table: standard of every port name
    text = open(interface_rst).read()
    rows = re.findall(r"^   \* - (.+)\n     - (.+)\n     - (.+)\n     - (.+)\n", text, re.M)
    standards, clocks = {}, {}
    for names, _direction, standard, clock in rows:
        if names.strip() == "Port":
            continue
        standard = standard.split(",")[0].strip()
        rate = re.match(r"\(clock, (\d+) MHz\)", clock.strip())
        for name in names.split(","):
            base = re.sub(r"\[.*\]", "", name.strip())
            standards[base] = "LVDS" if standard == "LVDS25" else standard
            if rate:
                clocks[base] = float(rate.group(1))
    return standards, clocks


def main(lpf_path, pins_rst, interface_rst):
    plan = clock_plan(pins_rst)
    standards, port_clocks = port_standards(interface_rst)
    if len(plan) < 8 or len(standards) < 20:
        return fail(f"parsed only {len(plan)} clock plan rows and {len(standards)} port names")

    errors = 0
    constrained = []
    typed = 0
    for number, raw in enumerate(open(lpf_path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        frequency = re.match(r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHZ;$', line)
        buffered = re.match(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', line)
        if frequency:
            kind, name, mhz = frequency.group(1), frequency.group(2), float(frequency.group(3))
            rows = [row for row in plan if row[0] == kind and fnmatch.fnmatch(name, row[1])]
            if not rows and kind == "PORT" and name in port_clocks:
                rows = [(kind, name, port_clocks[name])]
            if len(rows) != 1:
                errors += fail(f"line {number}: {kind} {name} matches {len(rows)} clock plan rows")
            elif rows[0][2] != mhz:
                errors += fail(f"line {number}: {name} at {mhz:g} MHz, clock plan says {rows[0][2]:g} MHz")
            constrained.append((kind, name))
        elif buffered:
            port, standard = buffered.group(1), buffered.group(2)
            base = re.sub(r"\[.*\]", "", port)
            typed += 1
            if base not in standards:
                errors += fail(f"line {number}: {port} is not in the port table")
            elif standards[base] != standard:
                errors += fail(f"line {number}: {port} is {standard}, port table says {standards[base]}")

    for kind, pattern, _mhz in plan:
        if not any(k == kind and fnmatch.fnmatch(n, pattern) for k, n in constrained):
            errors += fail(f"clock plan row FREQUENCY {kind} {pattern} has no LPF constraint")
    if errors:
        print(f"check_constraints: {errors} errors")
        return 1
    print(f"check_constraints: {len(constrained)} clocks and {typed} I/O standards match "
          f"the clock plan and the port table")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: check_constraints.py LPF PINS_RST INTERFACE_RST")
    sys.exit(main(*sys.argv[1:]))
