#!/usr/bin/env python3
"""Builds both levels to GDS, runs sign-off on each and the project's own checks.

    python3 scripts/sign_off.py [WORD ...]    only the steps whose names hold a word
"""

import subprocess
import sys
import time

BANK = "build/wsb_bank/results/asap7/wsb_bank/base"
TOP = "build/wsb_top/results/asap7/wsb_top/eco"
BANK_SIGNOFF = "build/signoff/wsb_bank"
TOP_SIGNOFF = "build/signoff/wsb_top"

STEPS = [
    # Layout
    ("bank to GDS and views", ["make", "bank-final", "bank-views"]),
    ("top to GDS", ["make", "top-eco"]),

    # Sign-off, the bank first, since the top's levels check reads its run
    ("bank sign-off", ["signoff", "run", "signoff/wsb_bank.toml", "--out", BANK_SIGNOFF, "-j", "8"]),
    ("top sign-off", ["signoff", "run", "signoff/wsb_top.toml", "--out", TOP_SIGNOFF, "-j", "8"]),

    # Own checks
    ("flat timing", ["python3", "scripts/flat_timing.py", "build/flat/signoff", TOP_SIGNOFF, BANK_SIGNOFF]),
    ("SLVT share", ["python3", "scripts/slvt_share.py", f"{TOP_SIGNOFF}/layout/final.v", f"{BANK_SIGNOFF}/layout/final.v"]),
    ("idle power ratio", ["python3", "scripts/idle_power/idle_power.py", "--top", f"{TOP_SIGNOFF}/layout/final.v",
                          "--top-spef", f"{TOP_SIGNOFF}/parasitics/SS.spef", "--bank", f"{BANK_SIGNOFF}/layout/final.v",
                          "--bank-spef", f"{BANK_SIGNOFF}/parasitics/SS.spef"]),
    ("bank scan shift", ["python3", "scripts/scan_shift.py", "--odb", f"{BANK}/6_final.odb", "--top", "wsb_bank",
                         "--chains", "4", "--work", "build/scan_shift/wsb_bank_final"]),
    ("top scan shift", ["python3", "scripts/scan_shift.py", "--odb", f"{TOP}/6_final.odb", "--odb", f"{BANK}/6_final.odb",
                        "--top", "wsb_top", "--chains", "20", "--chain-clock", "19=reg_clk",
                        "--work", "build/scan_shift/wsb_top_final"]),
    ("four-state reset check", ["bash", "tests/xcheck/run.sh"]),
    ("bank floorplan", ["make", "BANK_STAGE=final", "bank-check"]),
    ("top floorplan", ["make", "TOP_STAGE=eco", "top-check"]),

    # Hand-off views, with the check of the top's timing model against flat timing
    ("hand-off views", ["make", "handoff"]),
]


def main():
    chosen = sys.argv[1:]
    results = []
    for name, command in STEPS:
        if chosen and not any(word in name for word in chosen):
            continue
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        if command[0] == "signoff":
            # Only SIGNOFF PASS signs a level off; OPEN also exits 0.
            done = subprocess.run(command, stdout=subprocess.PIPE, text=True)
            print(done.stdout, end="", flush=True)
            lines = done.stdout.strip().splitlines()
            ok = done.returncode == 0 and bool(lines) and lines[-1].startswith("SIGNOFF PASS")
        else:
            ok = subprocess.run(command).returncode == 0
        results.append((name, ok, time.time() - start))
        print(f"=== {name}: {'PASS' if ok else 'FAIL'} in {time.time() - start:.0f} s", flush=True)
    for name, ok, seconds in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name} ({seconds:.0f} s)")
    failed = [name for name, ok, _ in results if not ok]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
