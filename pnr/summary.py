#!/usr/bin/env python3
"""Summary of the place-and-route runs and a placement picture."""
import json
import re
import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def plot(routed, path):
    colours = {"u_left": (40, 110, 220), "u_right": (220, 90, 40), "u_reader": (40, 170, 60),
               "u_host": (150, 60, 180), "u_core": (120, 120, 120)}
    scale, columns, rows = 4, 128, 96
    pixels = [255] * (columns * scale * rows * scale * 3)
    for name, cell in json.load(open(routed))["modules"]["station_top"]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        colour = next((c for prefix, c in colours.items() if name.startswith(prefix)), (0, 0, 0))
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                index = ((y * scale + dy) * columns * scale + x * scale + dx) * 3
                if 0 <= index < len(pixels) - 2:
                    pixels[index:index + 3] = colour
    write_png(path, columns * scale, rows * scale, pixels)


def main(out, seeds):
    lines = ["# Place and route summary", "", "| Seed | Result | Time (s) | " + "Clock fmax (MHz) |", "|---|---|---|---|"]
    failed = 0
    for seed in seeds:
        log = open(f"{out}/nextpnr-{seed}.log").read()
        finished = "Program finished normally" in log
        clocks = re.findall(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log)
        final = {}
        for name, fmax, verdict, target in clocks:
            final[name] = (fmax, verdict, target)
        verdict = "pass" if finished and final and all(v[1] == "PASS" for v in final.values()) else "fail"
        failed += verdict != "pass"
        seconds = open(f"{out}/seconds-{seed}").read().strip()
        text = ", ".join(f"{n} {v[0]}/{v[2]}" for n, v in sorted(final.items()))
        lines.append(f"| {seed} | {verdict} | {seconds} | {text} |")
    log = open(f"{out}/nextpnr-{seeds[0]}.log").read()
    lines += ["", "Utilization of the first seed:", "", "```"]
    lines += re.findall(r"Info:\s+((?:TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW):.*)", log)
    lines += ["```", "", "Worst paths of the first seed:", "", "```"]
    lines += re.findall(r"Info: (Critical path report for clock .*|[\d.]+ ns logic, [\d.]+ ns routing)", log)
    lines += ["```"]
    open(f"{out}/summary.md", "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(seeds) + 4]))
    try:
        plot(f"{out}/routed-{seeds[0]}.json", f"{out}/placement.png")
    except (OSError, ValueError, KeyError) as error:
        print(f"summary: no placement picture ({error})")
        return 1
    return 1 if failed == len(seeds) else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
