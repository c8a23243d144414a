#!/usr/bin/env python3
# Nets of a four-state run still unknown at its end

import argparse
import collections
import sys


def read_values(path):
    """Names and last values of every net in a VCD file."""
    names = collections.defaultdict(list)
    values = {}
    scope = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names[words[3]].append(".".join(scope[1:] + [words[4]]))
            elif words[0] in ("$dumpvars", "$enddefinitions", "$end", "$comment", "$date", "$version", "$timescale"):
                continue
            elif words[0].startswith("#"):
                continue
            elif words[0][0] in "01xzXZ" and len(words) == 1:
                values[words[0][1:]] = words[0][0]
            elif words[0][0] in "bB" and len(words) == 2:
                values[words[1]] = words[0][1:]
    return names, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--watch", nargs="*", default=[], help="name parts to list net by net")
    args = parser.parse_args()
    names, values = read_values(args.vcd)
    if not values:
        sys.exit(f"unknown_nets: no values in {args.vcd}")

    unknown = sorted(name for code, value in values.items() if set(value.lower()) & {"x", "z"}
                     for name in names.get(code, []))
    print(f"unknown_nets: {len(unknown)} of {sum(len(n) for n in names.values())} nets unknown at the end")

    # group by the first three levels of the flattened name
    groups = collections.Counter(".".join(name.lstrip("\\").split(".")[:3]) for name in unknown)
    for group, count in groups.most_common(25):
        print(f"  {count:6d}  {group}")
    for part in args.watch:
        hits = [name for name in unknown if part in name]
        print(f"unknown_nets: {len(hits)} unknown nets with '{part}'" + (":" if hits else ""))
        for name in hits[:12]:
            print(f"    {name}")


if __name__ == "__main__":
    main()
