#!/usr/bin/env python3
"""Rank placed seeds by their wire length after annealing.

Reads OUT/place-SEED.log of each seed, written by nextpnr-ecp5 --no-route,
writes OUT/screen.md and prints the COUNT seeds with the least wire length,
least first. A seed whose log is missing, whose placement did not finish or
whose wire length cannot be read is listed as failed and not ranked. Fewer
than COUNT ranked seeds is an error.

On the complete design the seeds with the least wire length after
annealing tended to route first (runs/pnr-full.md, attempt 11).
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from summary import clock_name  # noqa: E402


def read_seed(out, seed):
    """Wire length and clock estimates of one placement, or the reason there are none."""
    try:
        log = open(f"{out}/place-{seed}.log").read()
    except OSError as error:
        return None, {}, f"no placement log ({error.strerror})"
    if "Program finished normally" not in log:
        return None, {}, "placement did not finish"
    lengths = re.findall(r"timing cost = \d+, wirelen = (\d+)", log)
    if not lengths:
        return None, {}, "no wire length in the placement log"
    estimates = {clock_name(name): float(fmax) for name, fmax in
                 re.findall(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz", log)}
    if not estimates:
        return None, {}, "no clock estimate in the placement log"
    return int(lengths[-1]), estimates, ""


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("count", type=int)
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args(argv)

    ranked, failed, clocks = [], [], []
    for seed in args.seeds:
        length, estimates, reason = read_seed(args.out, seed)
        if length is None:
            failed.append((seed, reason))
            continue
        ranked.append((length, int(seed), seed, estimates))
        clocks += [c for c in estimates if c not in clocks]
    ranked.sort()
    chosen = [seed for _, _, seed, _ in ranked[:args.count]]

    lines = ["# Placement screen", "",
             f"Seeds ranked by wire length after annealing; the first {args.count} are routed.", "",
             "| Rank | Seed | Wire length | " + " | ".join(clocks) + " |",
             "|---|---|---|" + "---|" * len(clocks)]
    for rank, (length, _, seed, estimates) in enumerate(ranked, 1):
        cells = " | ".join(f"{estimates[c]:.1f}" if c in estimates else "-" for c in clocks)
        lines.append(f"| {rank} | {seed} | {length:,} | {cells} |")
    lines += ["", "The clock columns are nextpnr's estimates after placement, in MHz.", ""]
    lines += [f"- Seed {seed} FAILED: {reason}" for seed, reason in failed]
    open(f"{args.out}/screen.md", "w").write("\n".join(lines) + "\n")

    for seed, reason in failed:
        print(f"screen: seed {seed} FAILED: {reason}", file=sys.stderr)
    if len(chosen) < args.count:
        print(f"screen: FAIL, {len(chosen)} placements finished, {args.count} are to be routed", file=sys.stderr)
        return 1
    print(" ".join(chosen))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
