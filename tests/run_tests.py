#!/usr/bin/env python3
"""Landing tests: each step is a command that must exit 0."""

import subprocess
import sys
import time

STEPS = [
    ("sensor views", ["python3", "tests/check_tsdm_views.py"]),
    ("four-state reset check", ["bash", "tests/xcheck/run.sh"]),
    ("lockstep against release 1.0", ["python3", "tests/lockstep/run.py"]),
    ("top model check on its cases", ["bash", "tests/cases/top_model/run.sh"]),
    ("old_load proof", ["bash", "model/formal/old_load.sh", "1"]),
    ("top sources and bench", ["signoff", "run", "signoff/wsb_top.toml", "--only", "lock,design,bench,mutants,coverage",
                               "--out", "build/signoff/ci-top", "-j", "8"]),
    ("bank sources and bench", ["signoff", "run", "signoff/wsb_bank.toml", "--only", "lock,design,bench",
                                "--out", "build/signoff/ci-bank", "-j", "8"]),
    ("bank flow to global placement", ["make", "bank-ci"]),
    ("bank scan shift", ["python3", "scripts/scan_shift.py", "--odb",
                         "build/wsb_bank/results/asap7/wsb_bank/base/3_3_place_gp.odb", "--top", "wsb_bank", "--chains", "4"]),
    ("top synthesis and early checks", ["make", "top-early"]),
]


def main():
    chosen = sys.argv[1:]
    passed = failed = 0
    for name, command in STEPS:
        if chosen and not any(word in name for word in chosen):
            continue
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        try:
            done = subprocess.run(command, timeout=3600)
            ok = done.returncode == 0
        except subprocess.TimeoutExpired:
            print(f"time-out after 3600 s")
            ok = False
        print(f"=== {name}: {'PASS' if ok else 'FAIL'} in {time.time() - start:.0f} s", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
