#!/usr/bin/env python3
# Planted faults in copies of the revised bank arithmetic
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TESTS = os.path.join(HERE, "tests", "test_bank_revision.py")

# Each fault replaces one exact line of revised.py and must make a test fail.
FAULTS = [
    ("16-bit clip ahead of the general lane",
     "    split_clip: Optional[int] = None",
     "    split_clip: Optional[int] = 65535"),
    ("18-bit clip ahead of the general lane",
     "    split_clip: Optional[int] = None",
     "    split_clip: Optional[int] = 131071"),
    ("bias rounded to nearest",
     "    return int(np.floor((1 << (GUARD - 1)) + loss))",
     "    return (1 << (GUARD - 1)) + int(np.floor(loss + 0.5))"),
    ("stage E sign on the first operand",
     "    y_re = e_re[..., 0, :, :, None] + sign * g_re[..., None]",
     "    y_re = sign * e_re[..., 0, :, :, None] + g_re[..., None]"),
    ("restore truncated",
     "    return rnd(re * scale * sign, 5), rnd(im * scale * sign, 5)",
     "    return (re * scale * sign) >> 5, (im * scale * sign) >> 5"),
]


def run_tests(model):
    environment = dict(os.environ, PYTHONPATH=model, PYTHONDONTWRITEBYTECODE="1",
                       STATION_COEFFS=os.path.join(ROOT, "coeffs"))
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", TESTS],
                            env=environment, capture_output=True, text=True, timeout=600)
    summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()[-200:]
    return result.returncode, summary


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        model = os.path.join(work, "model")
        source = os.path.join(HERE, "station_model")
        shutil.copytree(source, os.path.join(model, "station_model"),
                        ignore=shutil.ignore_patterns("__pycache__"))
        target = os.path.join(model, "station_model", "revised.py")
        with open(target) as handle:
            original = handle.read()

        # check the unchanged copy first
        code, summary = run_tests(model)
        print(f"unchanged copy: {summary}", flush=True)
        if code != 0:
            print("FAIL: the unchanged copy does not pass")
            return 1

        for name, line, replacement in FAULTS:
            if original.count(line + "\n") != 1:
                print(f"FAIL {name}: the line to alter is not found once")
                failures += 1
                continue
            with open(target, "w") as handle:
                handle.write(original.replace(line + "\n", replacement + "\n"))
            code, summary = run_tests(model)
            caught = code == 1
            print(f"{'PASS' if caught else 'FAIL'} {name}: {summary}", flush=True)
            failures += not caught
            with open(target, "w") as handle:
                handle.write(original)
    print(f"{len(FAULTS) - failures} of {len(FAULTS)} planted faults caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
