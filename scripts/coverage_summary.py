#!/usr/bin/env python3
# Line coverage summary

import argparse
import os
import re
import sys

MODELS = "rtl/ecp5_models/"
RECORD = re.compile(r"^C '(.*)' (\d+)$")
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|final|function|task)\b")


class CoverageError(RuntimeError):
    pass


def normal(path, root):
    """Path relative to the checkout, with links resolved."""
    full = os.path.realpath(path if os.path.isabs(path) else os.path.join(root, path))
    return os.path.relpath(full, os.path.realpath(root))


def read_data(path):
    """Source files named in one Verilator coverage data file."""
    sources = set()
    points = 0
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage-"):
        raise CoverageError(f"{path}: not a Verilator coverage data file")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = RECORD.match(line)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsed line: {line[:80]}")
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        if "f" not in fields or "l" not in fields:
            raise CoverageError(f"{path}:{number}: point without file or line")
        sources.add(fields["f"])
        points += 1
    if points == 0:
        raise CoverageError(f"{path}: no coverage points")
    return sources


def check_runs(data, benches):
    """Every bench has runs, and every run left a readable data file."""
    sources = set()
    runs = 0
    for bench in benches:
        folder = os.path.join(data, bench)
        listing = os.path.join(folder, "runs.txt")
        if not os.path.isfile(listing):
            raise CoverageError(f"bench {bench}: no runs recorded ({listing} missing)")
        listed = set()
        with open(listing) as handle:
            for line in handle:
                if not line.strip():
                    continue
                path, name = line.split(None, 1)
                path = os.path.join(folder, path)
                if not os.path.isfile(path):
                    raise CoverageError(f"bench {bench}: run of {name.strip()} wrote no data file ({path})")
                sources |= read_data(path)
                listed.add(os.path.realpath(path))
        if not listed:
            raise CoverageError(f"bench {bench}: no runs recorded")
        for name in sorted(os.listdir(folder)):
            if name.endswith(".dat") and os.path.realpath(os.path.join(folder, name)) not in listed:
                raise CoverageError(f"bench {bench}: {name} belongs to no recorded run")
        print(f"coverage: bench {bench}, {len(listed)} runs with data", flush=True)
        runs += len(listed)
    return sources, runs


def read_info(path):
    """Hit count of every instrumented line, per source file, from an lcov file."""
    counts = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            key, _, value = line.partition(":")
            if key == "SF":
                current = counts.setdefault(value, {})
            elif key == "DA" and current is not None:
                fields = value.split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise CoverageError(f"{path}:{number}: unparsed line: {line}")
                current[int(fields[0])] = max(current.get(int(fields[0]), 0), int(fields[1]))
            elif key == "end_of_record" and not value:
                current = None
            elif key in ("TN", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH") and line != key:
                continue
            else:
                raise CoverageError(f"{path}:{number}: unparsed line: {line}")
    if not counts:
        raise CoverageError(f"{path}: no source files")
    return counts


def statements(path):
    """How Verilator can place line points in a source: package, structural or procedural."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if re.match(r"\s*package\b", text):
        return "package"
    if PROCEDURAL.search(text):
        return "procedural"
    return "structural"


def ranges(lines):
    """Compact text of sorted line numbers, such as 12-15, 40."""
    spans = []
    for line in lines:
        if spans and line == spans[-1][1] + 1:
            spans[-1][1] = line
        else:
            spans.append([line, line])
    return ", ".join(f"{a}-{b}" if b > a else f"{a}" for a, b in spans)


def percent(covered, total):
    return f"{100.0 * covered / total:.1f}" if total else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, help="folder with one folder of runs per bench")
    parser.add_argument("--benches", nargs="+", required=True)
    parser.add_argument("--info", required=True, help="merged lcov file from verilator_coverage")
    parser.add_argument("--synthesis", nargs="+", required=True, help="RTL files that synthesis reads")
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--same", action="append", default=[], metavar="COPY=SOURCE",
                        help="a generated copy whose lines count for its source")
    parser.add_argument("--gaps", help="write the lines never reached to this file")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    root = args.root

    try:
        sources, runs = check_runs(args.data, args.benches)
        counts = {}
        same = dict(tuple(normal(p, root) for p in pair.split("=", 1)) for pair in args.same)
        for name, lines in read_info(args.info).items():
            path = normal(name, root)
            path = same.get(path, path)
            merged = counts.setdefault(path, {})
            for line, count in lines.items():
                merged[line] = max(merged.get(line, 0), count)

        # every file the runs name must reach the merged figures
        missing = sorted({normal(s, root) for s in sources} - set(counts) - set(same))
        if missing:
            raise CoverageError(f"{args.info} lacks files the runs cover: {', '.join(missing[:5])}")

        synthesis = {normal(path, root) for path in args.synthesis}
        rtl = sorted(normal(os.path.abspath(os.path.join(folder, name)), root)
                     for folder, _, names in os.walk(os.path.join(root, "rtl")) for name in names
                     if name.endswith((".sv", ".v")))
        if not rtl:
            raise CoverageError(f"no RTL files under {os.path.join(root, 'rtl')}")
    except (CoverageError, OSError, ValueError) as error:
        print(f"coverage: FAIL, {error}")
        return 1

    # table per file
    failures = []
    rows = {"design": [], "models": []}
    gaps = []
    for path in rtl:
        lines = counts.get(path, {})
        total = len(lines)
        covered = sum(1 for count in lines.values() if count > 0)
        group = "models" if path.startswith(MODELS) else "design"
        note = ""
        if not lines:
            # Verilator places no line points in packages or in a module without procedural code.
            kind = statements(os.path.join(root, path))
            if kind != "procedural":
                note = kind
            elif path in synthesis:
                failures.append(f"{path} is read by synthesis and has no coverage data")
                note = "no data"
            else:
                note = "no data"
        rows[group].append((path, covered, total, note))
        never = sorted(line for line, count in lines.items() if count == 0)
        if never:
            gaps.append(f"{path}: {ranges(never)}")

    width = max(len(path) for path in rtl)
    figure, design = 0.0, (0, 0)
    for group, title in (("design", "Design RTL"), ("models", "ECP5 simulation models, not in the total")):
        if not rows[group]:
            continue
        print(f"\n{title}\n")
        print(f"| {'File':<{width}} | Covered | Lines |          % |")
        print(f"|{'-' * (width + 2)}|---------|-------|------------|")
        for path, covered, total, note in rows[group]:
            shown = note or percent(covered, total)
            print(f"| {path:<{width}} | {covered:7d} | {total:5d} | {shown:>10} |")
        covered = sum(row[1] for row in rows[group])
        total = sum(row[2] for row in rows[group])
        print(f"| {'Total':<{width}} | {covered:7d} | {total:5d} | {percent(covered, total):>10} |")
        if group == "design":
            figure = 100.0 * covered / total if total else 0.0
            design = (covered, total)

    # subtotals per folder of the design
    folders = {}
    for path, covered, total, _ in rows["design"]:
        folder = os.path.dirname(path)
        got = folders.setdefault(folder, [0, 0])
        got[0] += covered
        got[1] += total
    print("\nDesign RTL by folder\n")
    print(f"| {'Folder':<{width}} | Covered | Lines |          % |")
    print(f"|{'-' * (width + 2)}|---------|-------|------------|")
    for folder, (covered, total) in sorted(folders.items()):
        print(f"| {folder:<{width}} | {covered:7d} | {total:5d} | {percent(covered, total):>10} |")
    print()

    if args.gaps:
        with open(args.gaps, "w") as handle:
            handle.write("".join(line + "\n" for line in gaps))
        print(f"coverage: lines never reached are listed in {args.gaps}")
    print(f"coverage: {runs} runs of {len(args.benches)} benches merged")
    if figure < args.minimum:
        failures.append(f"line coverage of the design RTL is {figure:.1f}% "
                        f"({design[0]} of {design[1]} lines), below {args.minimum:g}%")
    for failure in failures:
        print(f"coverage: FAIL, {failure}")
    if failures:
        return 1
    print(f"coverage: PASS, {figure:.1f}% of the design RTL lines ({design[0]} of {design[1]}), "
          f"at least {args.minimum:g}% required")
    return 0


if __name__ == "__main__":
    sys.exit(main())
