#!/usr/bin/env python3
"""Builds both levels to GDS, runs sign-off on each, recording its figures, and the project's own checks.

Sign-off writes its main figures to runs/signoff.csv (--record). A release
run (make release) compares a run's figures with that file, so it cannot
record, and it runs once the record is committed.

    python3 scripts/sign_off.py [WORD ...]    only the steps whose names hold a word
    python3 scripts/sign_off.py --release     the release runs of both levels, on the built layouts
"""

import os
import subprocess
import sys
import time

BANK = "build/wsb_bank/results/asap7/wsb_bank/base"
TOP = "build/wsb_top/results/asap7/wsb_top/eco"
BANK_SIGNOFF = "build/signoff/wsb_bank"
TOP_SIGNOFF = "build/signoff/wsb_top"


def sign_off(level, out, threads, option):
    """A whole signoff run of one level, with --record or --release."""
    return ["signoff", "run", f"signoff/{level}.toml", "--out", out, "-j", str(threads), option]


# Each group's steps run side by side, and a group starts once the one
# before it has ended. The bank's sign-off runs beside the top's layout,
# which takes 8 threads.
GROUPS = [
    # Bank layout and views, which the top reads
    [("bank to GDS and views", ["make", "bank-final", "bank-views"])],

    # Top layout beside the bank's sign-off and own checks
    [("top to GDS", ["make", "top-eco"]),
     ("bank sign-off", sign_off("wsb_bank", BANK_SIGNOFF, 6, "--record")),
     ("bank scan shift", ["python3", "scripts/scan_shift.py", "--odb", f"{BANK}/6_final.odb", "--top", "wsb_bank",
                          "--chains", "4", "--work", "build/scan_shift/wsb_bank_final"]),
     ("bank floorplan", ["make", "BANK_STAGE=final", "bank-check"]),
     ("four-state reset check", ["bash", "tests/xcheck/run.sh"])],

    # Top sign-off, whose levels check reads the bank's run
    [("top sign-off", sign_off("wsb_top", TOP_SIGNOFF, 8, "--record")),
     ("top scan shift", ["python3", "scripts/scan_shift.py", "--odb", f"{TOP}/6_final.odb", "--odb", f"{BANK}/6_final.odb",
                         "--top", "wsb_top", "--chains", "20", "--chain-clock", "19=reg_clk",
                         "--work", "build/scan_shift/wsb_top_final"]),
     ("top floorplan", ["make", "TOP_STAGE=eco", "top-check"]),
     ("top hop split", ["make", "HOP_STAGE=eco", "top-hops"])],

    # Checks on both sign-off runs' netlists and parasitics
    [("flat timing", ["python3", "scripts/flat_timing.py", "build/flat/signoff", TOP_SIGNOFF, BANK_SIGNOFF]),
     ("hop budgets", ["python3", "scripts/flat_budgets.py", "build/flat/signoff-budgets", TOP_SIGNOFF, BANK_SIGNOFF]),
     ("hop budgets in shift", ["python3", "scripts/flat_budgets.py", "build/flat/signoff-budgets-shift", TOP_SIGNOFF,
                               BANK_SIGNOFF, "--mode", "shift"]),
     ("chain inputs in functional mode", ["python3", "scripts/check_scan_paths.py", "--netlist",
                                          f"{TOP_SIGNOFF}/layout/final.v", "--netlist", f"{BANK_SIGNOFF}/layout/final.v",
                                          "--top", "wsb_top"]),
     ("bank chain inputs in functional mode", ["python3", "scripts/check_scan_paths.py", "--netlist",
                                               f"{BANK_SIGNOFF}/layout/final.v", "--top", "wsb_bank"]),
     ("SLVT share", ["python3", "scripts/slvt_share.py", f"{TOP_SIGNOFF}/layout/final.v", f"{BANK_SIGNOFF}/layout/final.v"]),
     ("idle power ratio", ["python3", "scripts/idle_power/idle_power.py", "--top", f"{TOP_SIGNOFF}/layout/final.v",
                           "--top-spef", f"{TOP_SIGNOFF}/parasitics/SS.spef", "--bank", f"{BANK_SIGNOFF}/layout/final.v",
                           "--bank-spef", f"{BANK_SIGNOFF}/parasitics/SS.spef"])],

    # Hand-off views, with the check of the top's timing model against flat timing
    [("hand-off views", ["make", "handoff"])],
]

# Release runs, side by side, once the record of the runs above is committed.
# The top's levels check reads the bank's run in BANK_SIGNOFF.
RELEASE = [
    [("bank release", sign_off("wsb_bank", f"{BANK_SIGNOFF}-release", 6, "--release")),
     ("top release", sign_off("wsb_top", f"{TOP_SIGNOFF}-release", 8, "--release"))],
]


def launch(name, command):
    print(f"=== {name}: {' '.join(command)}", flush=True)
    log = open(f"build/sign_off/{name.replace(' ', '_')}.log", "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True), log


def verdict(name, command, code):
    """Only SIGNOFF PASS signs a level off; OPEN also exits 0."""
    if command[0] != "signoff":
        return code == 0
    text = open(f"build/sign_off/{name.replace(' ', '_')}.log").read()
    lines = text.strip().splitlines()
    return code == 0 and bool(lines) and lines[-1].startswith("SIGNOFF PASS")


def main():
    chosen = sys.argv[1:]
    groups = GROUPS
    if chosen[:1] == ["--release"]:
        groups, chosen = RELEASE, chosen[1:]
    os.makedirs("build/sign_off", exist_ok=True)
    results = []
    for group in groups:
        running = []
        for name, command in group:
            if chosen and not any(word in name for word in chosen):
                continue
            running.append((name, command, time.time(), *launch(name, command)))
        for name, command, start, process, log in running:
            code = process.wait()
            log.close()
            ok = verdict(name, command, code)
            results.append((name, ok, time.time() - start))
            print(f"=== {name}: {'PASS' if ok else 'FAIL'} in {time.time() - start:.0f} s "
                  f"(log build/sign_off/{name.replace(' ', '_')}.log)", flush=True)
    for name, ok, seconds in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name} ({seconds:.0f} s)")
    failed = [name for name, ok, _ in results if not ok]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
