#!/usr/bin/env python3
# SDRAM model bench: legal traffic passes, every bad sequence is caught by its rule

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# case, the rule that must catch it (None for legal traffic), simulators
CASES = [
    ("legal", None, ("verilator", "icarus")),
    ("refresh legal", None, ("verilator",)),
    ("refresh 64 ms", "refresh 64 ms", ("verilator",)),
    ("tRCD", "tRCD", ("verilator", "icarus")),
    ("tRP", "tRP", ("verilator",)),
    ("tRAS min", "tRAS min", ("verilator",)),
    ("tRAS max", "tRAS max", ("verilator",)),
    ("tRC", "tRC", ("verilator",)),
    ("tRFC", "tRFC", ("verilator",)),
    ("tWR", "tWR", ("verilator",)),
    ("tRRD", "tRRD", ("verilator",)),
    ("tMRD", "tMRD", ("verilator",)),
    ("power-up wait", "power-up wait", ("verilator",)),
    ("power-up order", "power-up order", ("verilator",)),
    ("power-up refreshes", "power-up refreshes", ("verilator",)),
    ("read/write to idle bank", "read/write to idle bank", ("verilator",)),
    ("active to open bank", "active to open bank", ("verilator",)),
    ("banks not idle", "banks not idle", ("verilator",)),
    ("read to write contention", "read to write contention", ("verilator", "icarus")),
    ("auto precharge burst interrupted", "auto precharge burst interrupted", ("verilator",)),
    ("full page with auto precharge", "full page with auto precharge", ("verilator",)),
    ("mode register", "mode register", ("verilator",)),
    ("CKE low while active", "CKE low while active", ("verilator",)),
    ("tIS", "tIS", ("verilator", "icarus")),
    ("tIH", "tIH", ("verilator", "icarus")),
    ("write data setup", "tIS", ("verilator", "icarus")),
    # Verilator has no X, so only Icarus can see an unknown CS#
    ("unknown input", "unknown input", ("icarus",)),
]


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=900)
    return result.returncode, open(log_path).read()


def judge(name, rule, text, code, plant):
    """Verdict and a one-line reason from one simulation log."""
    if code != 0 or f"tb_sdram_model: case {name} done" not in text:
        return False, f"simulation did not finish (exit {code})"
    summary = re.search(r"sdram_model: summary .*?: (\d+) violations", text)
    if not summary:
        return False, "no summary from the model"
    counts = {match[0]: int(match[1]) for match in re.findall(r"sdram_model: rule (.+): (\d+)", text)}
    total = int(summary.group(1))
    seen = ", ".join(f"{key} {value}" for key, value in counts.items()) or "none"
    if rule is None:
        readback = re.search(r"tb_sdram_model: (\d+) words read back, (\d+) errors", text)
        if name == "legal" and not readback:
            return False, "no read-back result"
        errors = int(readback.group(2)) if readback else 0
        words = int(readback.group(1)) if readback else 0
        if plant:
            return errors > 0, f"planted error seen as {errors} read-back errors"
        if total or errors:
            return False, f"{total} violations ({seen}), {errors} read-back errors"
        gap = re.search(r"largest refresh gap ([\d.]+) us", text).group(1)
        return True, f"no violation, {words} words read back, largest refresh gap {gap} us"
    if counts.get(rule, 0) == 0:
        return False, f"not caught by {rule} (rules seen: {seen})"
    line = re.search(r"sdram_model: VIOLATION (" + re.escape(rule) + r" at .*)", text).group(1)
    return True, f"caught: {line}" + (f" (all rules seen: {seen})" if len(counts) > 1 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verilator", required=True)
    parser.add_argument("--icarus", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # the legal run with one expected word flipped must fail its compare
    jobs = [(name, rule, simulator, False) for name, rule, simulators in CASES for simulator in simulators]
    jobs.append(("legal", None, "verilator", True))
    if args.only:
        jobs = [job for job in jobs if any(key in job[0] for key in args.only)]

    def one(job):
        name, rule, simulator, plant = job
        label = f"{name} ({simulator}{', planted read-back error' if plant else ''})"
        if simulator == "verilator":
            command = [args.verilator]
        else:
            command = ["vvp", "-n", args.icarus]
        command += [f"+case={name}"] + (["+plant"] if plant else [])
        stem = re.sub(r"[^a-z0-9]+", "-", label.lower()).strip("-")
        started = time.time()
        missing = command[0] if simulator == "verilator" else args.icarus
        if not os.path.exists(missing):
            ok, reason = False, f"{missing} missing"
        else:
            try:
                code, text = run(command, os.path.join(args.work, stem + ".log"))
                ok, reason = judge(name, rule, text, code, plant)
            except subprocess.TimeoutExpired:
                ok, reason = False, "timed out"
        print(f"{'pass' if ok else 'FAIL'}  {label}: {reason} ({time.time() - started:.0f} s)", flush=True)
        return ok

    print(f"test-sdram-model: {len(jobs)} runs", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, jobs))
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
