#!/usr/bin/env python3
"""Checks syn/global_buffers.py on small netlists written here.

usage: syn/check_global_buffers.py OUTDIR [SCRIPT]
SCRIPT defaults to syn/global_buffers.py; make test-global-buffers also
passes a deliberately broken copy, which must fail.
"""
import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "global_buffers.py")


def cell(kind, **pins):
    dirs = {pin: ("output" if pin in ("Q", "Z", "CLKOP", "CLKOS", "DOA0") else "input") for pin in pins}
    return {"hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": dirs, "connections": {pin: [bit] for pin, bit in pins.items()}}


def netlist(resets=300, extra_dcca=False):
    # bits: 2 reference clock, 3 core clock, 4 ODDR clock, 5 reset, 6 enable, 10+ data
    cells = {"pll": cell("EHXPLLL", CLKI=2, CLKFB=3, CLKOP=3, CLKOS=4),
             "ram": cell("DP16KD", CLKA=3, DOA0=7),
             "oddr": cell("ODDRX1F", SCLK=4, D0=7, D1=7),
             "reset_lut": cell("LUT4", A=8, Z=5),
             "reader": cell("LUT4", A=5, B=6, Z=9)}
    for n in range(resets):
        cells[f"ff{n}"] = cell("TRELLIS_FF", CLK=3, LSR=5, CE=6 if n < 10 else "1", DI=9, Q=10 + n)
    if extra_dcca:
        cells["buffer"] = cell("DCCA", CLKI=2, CE="1", CLKO=11)
    names = {"osc": 2, "core_clk": 3, "pin_clk": 4, "sync_reset": 5, "enable": 6}
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                "ports": {"osc": {"direction": "input", "bits": [2]}},
                                "cells": cells,
                                "netnames": {n: {"hide_name": 0, "bits": [b], "attributes": {}}
                                             for n, b in names.items()}}}}


def run(out, name, design):
    path = os.path.join(out, f"{name}.json")
    with open(path, "w") as f:
        json.dump(design, f)
    result = subprocess.run([sys.executable, script, path], capture_output=True, text=True)
    print(f"check_global_buffers: {name}: exit {result.returncode}")
    for line in (result.stdout + result.stderr).splitlines():
        print(f"check_global_buffers:   {line}")
    with open(path) as f:
        return result.returncode, json.load(f)["modules"]["top"]


def main():
    global script
    out = sys.argv[1]
    script = sys.argv[2] if len(sys.argv) > 2 else SCRIPT
    os.makedirs(out, exist_ok=True)
    failures = []

    def expect(condition, what):
        print(f"check_global_buffers: {'pass' if condition else 'FAIL'}: {what}")
        if not condition:
            failures.append(what)

    # buffer the clocks and the reset, and leave the small enable alone
    code, top = run(out, "design", netlist())
    cells = top["cells"]
    buffers = {name: c for name, c in cells.items() if c["type"] == "DCCA"}
    expect(code == 0, "a design with one clock, one PLL pin clock and one wide reset is accepted")
    expect(set(buffers) == {"$gbuf$z$core_clk", "$gbuf$a$pin_clk", "$gbuf$z$sync_reset"},
           "buffers go on the clock that reaches block RAM (networks 0 to 7), the pin clock and the reset")
    clock = top["netnames"]["$glbnet$core_clk"]["bits"][0]
    reset = top["netnames"]["$glbnet$sync_reset"]["bits"][0]
    expect(cells["pll"]["connections"]["CLKFB"] == [3], "PLL feedback stays on the unbuffered clock")
    expect(cells["ram"]["connections"]["CLKA"] == [clock], "the block RAM clock moves to the buffer")
    expect(all(cells[f"ff{n}"]["connections"]["CLK"] == [clock] for n in range(300)), "every flip-flop clock moves")
    expect(all(cells[f"ff{n}"]["connections"]["LSR"] == [reset] for n in range(300)), "every LSR load of the reset moves")
    expect(cells["reader"]["connections"]["A"] == [5], "a LUT input of the reset stays in general routing")
    expect(all(cells[f"ff{n}"]["connections"]["CE"] in ([6], ["1"]) for n in range(300)),
           "the enable with ten loads keeps general routing")
    expect(buffers["$gbuf$z$sync_reset"]["connections"]["CLKI"] == [5], "the reset buffer reads the reset")
    used = {b for c in cells.values() for bits in c["connections"].values() for b in bits if isinstance(b, int)}
    expect(clock not in {2, 3, 4, 5, 6, 7, 8, 9} and reset != clock and clock in used, "new nets take new bit numbers")

    # refuse a reset below the load threshold
    code, top = run(out, "small", netlist(resets=100))
    expect(code == 0 and "$gbuf$z$sync_reset" not in top["cells"], "a reset of 100 loads stays in general routing")

    # refuse a netlist that already holds a buffer
    code, _ = run(out, "buffered", netlist(extra_dcca=True))
    expect(code != 0, "a netlist that already holds a DCCA is refused")

    if failures:
        sys.exit(f"check_global_buffers: {len(failures)} checks failed")
    print("check_global_buffers: all checks pass")


if __name__ == "__main__":
    main()
