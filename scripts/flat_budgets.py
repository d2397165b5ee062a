#!/usr/bin/env python3
"""Hop budgets across the bank boundary, from flat timing of both levels.

    python3 scripts/flat_budgets.py REPORTS TOP BANK [--mode func|shift] [--bank-sdc SDC]

TOP and BANK are sign-off output folders, as for scripts/flat_timing.py.
Each bank pin is split at the budget that the bank's constraints for the
mode give its port (flow/wsb_bank/MODE.sdc unless --bank-sdc names another).
Each corner's session writes its reports under REPORTS, and budgets.txt
gives the worst figures of each port group at each corner. It fails when
an outside or inside slack of any group is below 0 (setup at the slow
corner, hold at the fast one), and when a port that the bank's
constraints hold constant switches in flat timing.
"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_name("flat_budgets.tcl")
ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
NAMES = ["flat_setup", "out_setup", "in_setup", "flat_hold", "out_hold", "in_hold",
         "outside_max", "inside_max", "outside_min", "inside_min"]


def number(text):
    return None if text == "NA" else float(text)


def summary(pins, corner, misses):
    """Lines with the worst figure of each group and direction. Adds to misses
    every split slack below 0 that the corner judges: setup at the slow corner
    and hold at the fast one."""
    rows = {}
    lines = pins.read_text().splitlines()
    if len(lines) < 2:
        raise ValueError(f"{pins} has no pin")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 5 and fields[4] == "held_at_bank_but_switching":
            misses.append(f"{corner}: {fields[3]} is held constant by the bank's constraints but switches in flat timing")
            continue
        if len(fields) != 16:
            raise ValueError(f"{pins}: unparsed line: {line}")
        group, direction, pin, budget, least = fields[1:6]
        rows.setdefault((group, direction), []).append((pin, budget, least, [number(v) for v in fields[6:]]))
    text = [f"{'group':12} {'dir':3} {'pins':>5} {'budget':>6} {'least':>6} " + " ".join(f"{name:>11}" for name in NAMES)]
    for (group, direction), items in rows.items():
        worst = []
        for index, name in enumerate(NAMES):
            values = [item[3][index] for item in items if item[3][index] is not None]
            if not values:
                worst.append(f"{'NA':>11}")
            else:
                worst.append(f"{(max(values) if name in ('outside_max', 'inside_max') else min(values)):11.1f}")
        budgets = sorted({(item[1], item[2]) for item in items})
        if len(budgets) != 1:
            raise ValueError(f"{pins}: {group} {direction} has several budgets: {budgets}")
        text.append(f"{group:12} {direction:3} {len(items):5d} {budgets[0][0]:>6} {budgets[0][1]:>6} " + " ".join(worst))
        judged = ("out_setup", "in_setup") if corner == "slow" else ("out_hold", "in_hold")
        for name in judged:
            values = [(item[3][NAMES.index(name)], item[0]) for item in items if item[3][NAMES.index(name)] is not None]
            if values and min(values)[0] < 0:
                misses.append(f"{corner}: {group} {direction} {name} {min(values)[0]:.1f} ps at {min(values)[1]}")
        for index, check in ((0, "setup"), (3, "hold")):
            values = [(item[3][index], item[0]) for item in items if item[3][index] is not None]
            if values:
                slack, pin = min(values)
                text.append(f"    worst flat {check}: {slack:.1f} at {pin}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reports", type=Path)
    parser.add_argument("top", type=Path, help="the top's sign-off output folder")
    parser.add_argument("bank", type=Path, help="the bank's sign-off output folder")
    parser.add_argument("--mode", default="func", choices=("func", "shift"))
    parser.add_argument("--bank-sdc", type=Path, help="the bank's constraints for the mode")
    args = parser.parse_args()
    bank_sdc = args.bank_sdc or ROOT / "flow" / "wsb_bank" / f"{args.mode}.sdc"
    if not bank_sdc.is_file():
        print(f"problem: no bank constraints at {bank_sdc}")
        print("flat_budgets: FAIL")
        return 1
    runs = []
    for corner in CORNERS:
        out = args.reports.resolve() / f"{corner}_{args.mode}"
        out.mkdir(parents=True, exist_ok=True)
        env = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=args.mode, FLAT_TOP=str(args.top.resolve()),
                   FLAT_BANK=str(args.bank.resolve()), FLAT_OUT=str(out),
                   FLAT_BANK_SDC=str(bank_sdc.resolve()))
        env.setdefault("FLOW_HOME", "/opt/orfs/flow")
        log = open(out / "session.log", "w")
        process = subprocess.Popen([os.environ.get("STA", "sta"), "-exit", "-no_splash", str(SCRIPT)],
                                   stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, env=env)
        runs.append((corner, out, process))
    problems = []
    misses = []
    text = []
    for corner, out, process in runs:
        code = process.wait()
        log = (out / "session.log").read_text(errors="replace")
        if code != 0 or "budget: done" not in log:
            problems.append(f"{corner}: the session did not finish (exit {code}, {out / 'session.log'})")
            continue
        try:
            text += [f"corner {corner}, mode {args.mode}"] + summary(out / "budget_pins.txt", corner, misses) + [""]
        except (OSError, ValueError) as error:
            problems.append(f"{corner}: {error}")
    (args.reports / "budgets.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    for problem in problems:
        print(f"problem: {problem}")
    for miss in misses:
        print(f"budget miss: {miss}")
    print(f"flat_budgets: {'FAIL' if problems or misses else 'PASS'}, {len(misses)} misses")
    return 1 if problems or misses else 0


if __name__ == "__main__":
    sys.exit(main())
