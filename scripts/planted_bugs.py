#!/usr/bin/env python3
"""Planted bugs: draw faults into the design and check that the tests catch them."""
import argparse
import csv
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.path.join(ROOT, "tests", "cases", "planted_bugs.csv")
FIELDS = ["id", "file", "occurrence", "operator", "line", "column", "fragment", "replacement", "status", "note"]
DESIGN = ["rtl/core", "rtl/shell", "rtl/host", "rtl/top"]
CONSTRAINTS = "constraints/station.lpf"

# Checks that must catch a fault, cheapest first, by file. The top-level
# testbench is the last resort for every design file.
CHECKS = [
    (r"constraints/", [["pnr/check_constraints.py", CONSTRAINTS, "doc/pins.rst", "doc/interface.rst"],
                       ["pnr/check_pins.py", CONSTRAINTS, "rtl/top/station_top.sv"]]),
    (r"rtl/core/(analysis_bank|synthesis_bank|fft_)", [["make", "test-banks"]]),
    (r"rtl/core/rfi_", [["make", "test-flagger"]]),
    (r"rtl/core/(envelope_|beam_delay|trigger_events|event_ownership|core_regs)", [["make", "test-backend"]]),
    (r"rtl/shell/", [["make", "test-shell"]]),
    (r"rtl/host/", [["make", "test-host"]]),
    (r"rtl/", [["make", "test-top"]]),
]


# Fault operators. Each finds the places in one line where it applies and
# gives the fragment to replace and its replacement.
def invert_condition(line):
    places = []
    for match in re.finditer(r"\b(if|while)\s*\(", line):
        depth, start = 0, match.end() - 1
        for end in range(start, len(line)):
            depth += {"(": 1, ")": -1}.get(line[end], 0)
            if depth == 0:
                condition = line[start + 1:end]
                places.append((match.start(), line[match.start():end + 1],
                               f"{match.group(1)} (!({condition}))"))
                break
    return places


def off_by_one(line):
    places = []
    code = line.split("//")[0]
    if re.match(r"\s*(input|output|inout|logic|wire|localparam|parameter|typedef)\b", code):
        return places
    depth = 0
    for index, char in enumerate(code):
        depth += {"[": 1, "]": -1}.get(char, 0)
        if depth or not char.isdigit() or index and (code[index - 1].isalnum() or code[index - 1] in "_'.$"):
            continue
        match = re.match(r"(\d+)'([dh])([0-9a-fA-F_]+)|(\d+)(?![\w'.])", code[index:])
        if not match:
            continue
        if match.group(2) == "d":
            value = int(match.group(3).replace("_", ""))
            places.append((index, match.group(0), f"{match.group(1)}'d{value + 1}"))
        elif match.group(2) == "h":
            value = int(match.group(3).replace("_", ""), 16)
            places.append((index, match.group(0), f"{match.group(1)}'h{value + 1:x}"))
        elif match.group(4) is not None:
            places.append((index, match.group(0), str(int(match.group(4)) + 1)))
    return places


def swap_operands(line):
    places = []
    code = line.split("//")[0]
    operand = r"[A-Za-z_][\w.]*(?:\[[^\]]*\])?"
    for match in re.finditer(rf"(?<![\w.\]])({operand})\s*(-|<|>|>=)\s*({operand})(?![\w.(\[])", code):
        left, operator, right = match.groups()
        before = code[max(0, match.start(2) - 1):match.start(2)]
        after = code[match.end(2):match.end(2) + 1]
        if operator in "<>" and (after in "<>=" or before in "<>=-"):
            continue
        if left == right:
            continue
        places.append((match.start(), match.group(0), f"{right} {operator} {left}"))
    return places


def lpf_frequency(line):
    match = re.search(r"(\d+) MHZ;", line)
    return [(match.start(), match.group(0), f"{int(match.group(1)) * 9 // 10} MHZ;")] if match and line.startswith("FREQUENCY") else []


def lpf_io_type(line):
    other = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}
    match = re.search(r"IO_TYPE=(\w+)", line)
    return [(match.start(), match.group(0), f"IO_TYPE={other[match.group(1)]}")] if match and match.group(1) in other else []


OPERATORS = {
    "invert-condition": invert_condition,
    "off-by-one": off_by_one,
    "swap-operands": swap_operands,
    "lpf-frequency": lpf_frequency,
    "lpf-io-type": lpf_io_type,
}
RTL_OPERATORS = ["invert-condition", "off-by-one", "swap-operands"]
LPF_OPERATORS = ["lpf-frequency", "lpf-io-type"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted faults, drawn by scripts/planted_bugs.py draw; rows are only ever added.\n")
        handle.write("# status: active, equivalent (shown equal, note says how), left (did not build or line deleted)\n")
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def design_files():
    files = []
    for folder in DESIGN:
        files += sorted(os.path.join(folder, name) for name in os.listdir(os.path.join(ROOT, folder))
                        if name.endswith(".sv"))
    return files


def code_lines(path):
    lines = open(os.path.join(ROOT, path)).read().splitlines()
    keep = []
    for number, line in enumerate(lines):
        text = line.strip()
        if text and not text.startswith(("//", "#")):
            keep.append((number, text))
    return lines, keep


def draw(count, seed):
    rows = read_table()
    taken = {(row["file"], row["line"], row["occurrence"], row["operator"]) for row in rows}
    rng = random.Random(seed * 1000 + len(rows))
    need_lpf = not any(row["operator"] in LPF_OPERATORS for row in rows)
    added = 0
    while added < count:
        if need_lpf:
            path, operator = CONSTRAINTS, rng.choice(LPF_OPERATORS)
        else:
            path, operator = rng.choice(design_files()), rng.choice(RTL_OPERATORS)
        _, keep = code_lines(path)
        sites = []
        for number, text in keep:
            occurrence = sum(1 for _, other in keep if other == text and _ < number)
            for column, fragment, replacement in OPERATORS[operator](text):
                sites.append((text, occurrence, column, fragment, replacement))
        if not sites:
            continue
        text, occurrence, column, fragment, replacement = rng.choice(sites)
        key = (path, text, str(occurrence), operator)
        if key in taken:
            continue
        taken.add(key)
        rows.append({"id": str(len(rows) + 1), "file": path, "occurrence": str(occurrence),
                     "operator": operator, "line": text, "column": str(column), "fragment": fragment,
                     "replacement": replacement, "status": "active", "note": ""})
        print(f"planted_bugs: drew row {len(rows)}: {path}: {operator}: {fragment!r} -> {replacement!r}")
        need_lpf = False
        added += 1
    write_table(rows)


def locate(row, tree):
    # find the row's line by its text, in its file or, if that moved, in any design file;
    # a line whose text was edited is matched by similarity
    candidates = [row["file"]] + [path for path in design_files() + [CONSTRAINTS] if path != row["file"]]
    for path in candidates:
        full = os.path.join(tree, path)
        if not os.path.exists(full):
            continue
        lines = open(full).read().splitlines()
        hits = [n for n, line in enumerate(lines) if line.strip() == row["line"]]
        if hits:
            return path, hits[min(int(row["occurrence"]), len(hits) - 1)], lines
    full = os.path.join(tree, row["file"])
    if os.path.exists(full):
        lines = open(full).read().splitlines()
        scored = [(difflib.SequenceMatcher(None, line.strip(), row["line"]).ratio(), n)
                  for n, line in enumerate(lines) if row["fragment"] in line]
        if scored and max(scored)[0] >= 0.8:
            return row["file"], max(scored)[1], lines
    return None, None, None


def copy_tree(target):
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        source = os.path.join(ROOT, name)
        if os.path.isfile(source):
            os.makedirs(os.path.join(target, os.path.dirname(name)), exist_ok=True)
            shutil.copy2(source, os.path.join(target, name))


def checks_for(path):
    ladder = []
    for pattern, commands in CHECKS:
        if re.match(pattern, path):
            ladder += [command for command in commands if command not in ladder]
    return ladder


def run_row(row, work, jobs):
    tree = os.path.join(work, f"row-{row['id']}")
    shutil.rmtree(tree, ignore_errors=True)
    copy_tree(tree)
    path, number, lines = locate(row, tree)
    if path is None:
        return "left", "line deleted"
    # replace the fragment nearest its recorded column
    line = lines[number]
    indent = len(line) - len(line.lstrip())
    starts = [m.start() for m in re.finditer(re.escape(row["fragment"]), line)]
    if not starts:
        return "left", "fragment no longer on its line"
    start = min(starts, key=lambda s: abs(s - indent - int(row["column"])))
    lines[number] = line[:start] + row["replacement"] + line[start + len(row["fragment"]):]
    with open(os.path.join(tree, path), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"planted_bugs: row {row['id']}: {path}:{number + 1}: {row['fragment']!r} -> {row['replacement']!r}")

    env = dict(os.environ, BUILD=os.path.join(tree, "build"), TMPDIR="/tmp", MAKEFLAGS=f"-j{jobs}")
    log = os.path.join(work, f"row-{row['id']}.log")
    with open(log, "w") as handle:
        # a fault that does not elaborate leaves the table
        if path.endswith(".sv"):
            result = subprocess.run(["make", "lint"], cwd=tree, env=env, stdout=handle, stderr=subprocess.STDOUT)
            if result.returncode:
                # a lint warning is a check that caught the fault, an error means it does not build
                if "%Warning-" in open(log).read():
                    return "caught", "make lint"
                return "left", "does not build (lint errors)"
        for command in checks_for(path):
            handle.write(f"\n### {' '.join(command)}\n")
            handle.flush()
            start = time.time()
            result = subprocess.run(command, cwd=tree, env=env, stdout=handle, stderr=subprocess.STDOUT)
            print(f"planted_bugs: row {row['id']}: {' '.join(command)} exit {result.returncode} "
                  f"after {time.time() - start:.0f} s")
            if result.returncode:
                return "caught", " ".join(command)
    return "missed", "every check passed"


def run(work, jobs, minimum):
    rows = read_table()
    active = [row for row in rows if row["status"] == "active"]
    if not rows:
        print("planted_bugs: FAIL the table is empty")
        return 1
    os.makedirs(work, exist_ok=True)
    from concurrent.futures import ThreadPoolExecutor
    with ThreadPoolExecutor(max_workers=max(1, len(active))) as pool:
        results = list(pool.map(lambda row: run_row(row, work, jobs), active))
    caught = 0
    failed = 0
    for row, (outcome, detail) in zip(active, results):
        print(f"planted_bugs: row {row['id']} ({row['file']}, {row['operator']}): {outcome}, {detail}")
        if outcome == "caught":
            caught += 1
        elif outcome == "missed":
            failed += 1
            print(f"planted_bugs: FAIL row {row['id']} was not caught; see {work}/row-{row['id']}.log")
        else:
            failed += 1
            print(f"planted_bugs: FAIL row {row['id']} left the table ({detail}); mark it and draw another")
    for row in rows:
        if row["status"] != "active":
            print(f"planted_bugs: row {row['id']} is {row['status']}: {row['note']}")
    if caught < minimum:
        print(f"planted_bugs: FAIL only {caught} rows caught, at least {minimum} needed")
        failed += 1
    print(f"planted_bugs: {caught} of {len(active)} active rows caught")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw", help="add rows to the table")
    drawing.add_argument("--count", type=int, default=3)
    drawing.add_argument("--seed", type=int, default=20261222)
    running = sub.add_parser("run", help="plant each active row in a copy and run its checks")
    running.add_argument("--work", required=True)
    running.add_argument("--jobs", type=int, default=4)
    running.add_argument("--minimum", type=int, default=3)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed)
        return 0
    return run(args.work, args.jobs, args.minimum)


if __name__ == "__main__":
    sys.exit(main())
