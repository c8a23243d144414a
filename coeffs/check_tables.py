#!/usr/bin/env python3
# Generated table check
import argparse
import filecmp
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLES = {
    "analysis_taps.txt": "coeffs/analysis_taps.txt",
    "synthesis_taps.txt": "coeffs/synthesis_taps.txt",
    "hilbert_taps.txt": "coeffs/hilbert_taps.txt",
    "station_coeffs_pkg.sv": "rtl/core/station_coeffs_pkg.sv",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the regenerated files")
    parser.add_argument("--committed", default=REPO,
                        help="tree that holds the committed files (default: this checkout)")
    args = parser.parse_args()
    passed = failed = 0

    # Regenerate into the build folder
    print("check_tables: regenerating", flush=True)
    result = subprocess.run([sys.executable, os.path.join(REPO, "coeffs", "gen_coeffs.py"),
                             "--out", args.out])
    if result.returncode != 0:
        print("FAIL generator exited with", result.returncode)
        print("0 passed, 1 failed")
        return 1

    # Compare every table with its committed copy
    for name, path in TABLES.items():
        fresh = os.path.join(args.out, name)
        committed = os.path.join(args.committed, path)
        if not os.path.exists(committed) or not os.path.exists(fresh):
            print(f"FAIL {path}: missing")
            failed += 1
        elif filecmp.cmp(fresh, committed, shallow=False):
            print(f"PASS {path}: identical to the generator output")
            passed += 1
        else:
            print(f"FAIL {path}: differs from the generator output ({fresh})")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
