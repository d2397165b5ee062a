#!/usr/bin/env python3
"""Compares the Liberty model of wsb_top with flat timing at its ports.

    python3 scripts/check_top_model.py HANDOFF [--signoff] [--out DIR]
    python3 scripts/check_top_model.py --compare MODEL.lib FLAT.txt --corner slow|fast

The first form times the flat design (both levels' netlists and parasitics,
from the hand-off folder or with --signoff from sign-off's folders) at SS
and FF with scripts/check_top_model.tcl, then compares the model of each
corner. The second compares one model with figures measured before.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_top_model.tcl"
CORNERS = {"slow": ("ss", "SS"), "fast": ("ff", "FF")}

# Port groups, by prefix; ports of no group are judged as "other"
GROUPS = ["lnk_wr_", "lnk_done_", "lnk_ack_", "reg_", "mc_stg_", "mc_drn_", "mc_rsp_", "mc_cmp_", "scan_"]

# Allowed difference between model and flat figure, in ps
# Paths inside the spine agree to the rounding of the figures, because the
# model is timed on the same netlist and extraction. Any more means that the
# model was written in another environment (libraries, loads, drive,
# derates). The scan chains are the only ports whose paths run into a bank,
# and there the bank's own model is used: its checks and clock to output are
# scalars taken with an ideal edge at the bank's pins, while the top drives
# them with up to 50 ps of slew at SS. That moves the bank's first stage by
# up to 13 ps at SS and 7 ps at FF, and the tolerance adds 2 ps to that.
TOLERANCE_PS = {"slow": {"spine": 1.0, "bank": 15.0}, "fast": {"spine": 1.0, "bank": 9.0}}
THROUGH_BANK = ["scan_"]
# Since the fourth pass the bank's views take every input's setup at the
# 150 ps of slew that they allow (specification, Spine-to-bank hop), while
# the top drives the chain inputs with far sharper edges. The top's model is
# then pessimistic on setup through a bank: on the fourth pass by 34.2 to
# 40.3 ps at SS and 19.7 to 27.0 ps at FF, where the kit's BUFx2 alone is
# 29 ps slower at SS and 12 ps at FF with a 150 ps edge than with a 20 ps
# one. A setup that is that much larger in the model than flat is allowed;
# one that is smaller still has the tolerance above.
SETUP_PESSIMISM_PS = {"slow": 45.0, "fast": 30.0}

CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE = {"min_clock_tree_path", "max_clock_tree_path"}


class Problem(Exception):
    pass


# Liberty
# Only the forms that write_timing_model writes are read; anything else is
# an error, so that a model the check can't read never passes. OpenSTA
# writes the cell's area without its semicolon.
LINE_FORMS = [
    ("open", re.compile(r'^\s*(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{\s*$')),
    ("close", re.compile(r"^\s*\}\s*$")),
    ("simple", re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')),
    ("complex", re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")),
    ("blank", re.compile(r"^\s*(/\*.*\*/)?\s*$")),
]


def parse_liberty(path):
    """The library as nested dicts: {'name', 'kind', 'attrs', 'groups', 'line'}."""
    text = Path(path).read_text()
    root = {"kind": "file", "name": "", "attrs": {}, "groups": [], "line": 0}
    stack = [root]
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1]
            continue
        line, pending = pending + line, ""
        for form, pattern in LINE_FORMS:
            match = pattern.match(line)
            if match:
                break
        else:
            raise Problem(f"{path}:{number}: unparsed line: {line.strip()}")
        if form == "open":
            group = {"kind": match[1], "name": match[2].strip(), "attrs": {}, "groups": [], "line": number}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif form == "close":
            if len(stack) == 1:
                raise Problem(f"{path}:{number}: unmatched closing brace")
            stack.pop()
        elif form in ("simple", "complex"):
            stack[-1]["attrs"][match[1]] = match[2].strip()
    if len(stack) != 1:
        raise Problem(f"{path}: group '{stack[-1]['kind']} ({stack[-1]['name']})' from line "
                      f"{stack[-1]['line']} is not closed")
    return root


def numbers(value, where):
    """The numbers of a values(...) or index_1(...) attribute."""
    try:
        return [float(item) for item in value.replace('"', " ").replace(",", " ").split()]
    except ValueError:
        raise Problem(f"{where}: not a list of numbers: {value}") from None


def at_load(index, values, load):
    """Linear interpolation on the load axis, extrapolating at either end."""
    if len(index) != len(values) or len(index) < 2:
        raise Problem("table with mismatched or too few points")
    right = next((n for n, point in enumerate(index) if point >= load), len(index) - 1)
    right = max(right, 1)
    x0, x1, y0, y1 = index[right - 1], index[right], values[right - 1], values[right]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def add(figures, key, value, where):
    if key in figures:
        raise Problem(f"{where}: a second arc for {' '.join(key)}")
    figures[key] = value


def model_figures(path):
    """{(check, port, clock, edge, rf): ps} from the model, and the clock tree arcs it holds."""
    library = parse_liberty(path)
    cells = [group for top in library["groups"] if top["kind"] == "library"
             for group in top["groups"] if group["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["name"] != "wsb_top":
        raise Problem(f"{path}: expected exactly one cell wsb_top, found {[cell['name'] for cell in cells]}")
    unit = next(top for top in library["groups"] if top["kind"] == "library")["attrs"].get("time_unit", "")
    if unit != "1ps":
        raise Problem(f"{path}: time unit is '{unit}', wanted 1ps")
    pins = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins.append(group)
        elif group["kind"] == "bus":
            pins += [member for member in group["groups"] if member["kind"] == "pin"]
    figures, tree = {}, []
    for pin in pins:
        port = pin["name"]
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            where = f"{path}:{timing['line']}"
            kind = timing["attrs"].get("timing_type", "")
            clock = timing["attrs"].get("related_pin", "")
            tables = {group["kind"]: group for group in timing["groups"]}
            if kind in TREE:
                tree.append(port)
            elif kind in CHECKS:
                check, edge = CHECKS[kind]
                for rf in ("rise", "fall"):
                    table = tables.get(f"{rf}_constraint")
                    if table is None:
                        continue
                    value = numbers(table["attrs"].get("values", ""), where)
                    if len(value) != 1:
                        raise Problem(f"{where}: {port} {kind} {rf} is not a scalar")
                    add(figures, (check, port, clock, edge, rf), value[0], where)
            elif kind in EDGES:
                load = float(pin["attrs"].get("capacitance", "nan"))
                if load != load:
                    raise Problem(f"{where}: {port} has no capacitance")
                for rf in ("rise", "fall"):
                    table = tables.get(f"cell_{rf}")
                    if table is None:
                        continue
                    index = numbers(table["attrs"].get("index_1", ""), where)
                    value = numbers(table["attrs"].get("values", ""), where)
                    try:
                        delay = at_load(index, value, load)
                    except Problem as problem:
                        raise Problem(f"{where}: {port} cell_{rf}: {problem}") from None
                    add(figures, ("clock_to_output", port, clock, EDGES[kind], rf), delay, where)
            else:
                raise Problem(f"{where}: {port} has a timing arc of type '{kind}', which the check does not judge")
    if not figures:
        raise Problem(f"{path}: no timing arc")
    return figures, tree


FLAT_LINE = re.compile(r"^(setup|hold|clock_to_output) (\S+) (\S+) (rise|fall) (rise|fall) (-?\d+\.\d+)$")


def flat_figures(path):
    """{(check, port, clock, edge, rf): ps} from scripts/check_top_model.tcl."""
    figures = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise Problem(f"{path}: the flat session did not finish")
    for number, line in enumerate(lines[:-1], 1):
        match = FLAT_LINE.match(line)
        if not match:
            raise Problem(f"{path}:{number}: unparsed line: {line}")
        add(figures, match.groups()[:5], float(match[6]), f"{path}:{number}")
    if not figures:
        raise Problem(f"{path}: no figure")
    return figures


def group_of(port):
    return next((prefix for prefix in GROUPS if port.startswith(prefix)), "other")


def through_bank(port):
    return any(port.startswith(prefix) for prefix in THROUGH_BANK)


def allowed(corner, port):
    return TOLERANCE_PS[corner]["bank" if through_bank(port) else "spine"]


def within(corner, key, difference):
    """Whether a difference (model less flat) is allowed for the arc."""
    if abs(difference) <= allowed(corner, key[1]):
        return True
    return through_bank(key[1]) and key[0] == "setup" and 0 < difference <= SETUP_PESSIMISM_PS[corner]


def compare(corner, model_path, flat_path):
    """Prints the worst difference of each group and check, and returns the problems."""
    model, tree = model_figures(model_path)
    flat = flat_figures(flat_path)
    problems = []
    for key in sorted(set(model) - set(flat)):
        problems.append(f"{' '.join(key)}: in the model, no flat path")
    for key in sorted(set(flat) - set(model)):
        problems.append(f"{' '.join(key)}: flat path, no arc in the model")
    worst, counts = {}, {}
    for key in sorted(set(model) & set(flat)):
        difference = model[key] - flat[key]
        entry = (group_of(key[1]), key[0])
        counts[entry] = counts.get(entry, 0) + 1
        if entry not in worst or abs(difference) > abs(worst[entry][0]):
            worst[entry] = (difference, key)
        if not within(corner, key, difference):
            problems.append(f"{' '.join(key)}: model {model[key]:.1f} ps, flat {flat[key]:.1f} ps, "
                            f"difference {difference:+.1f} ps")

    print(f"{corner}: {model_path} against {flat_path}, tolerance {TOLERANCE_PS[corner]['spine']:.1f} ps, "
          f"{TOLERANCE_PS[corner]['bank']:.1f} ps for {', '.join(THROUGH_BANK)}, "
          f"setup there up to {SETUP_PESSIMISM_PS[corner]:.1f} ps pessimistic")
    print(f"{'group':12} {'check':16} {'arcs':>5} {'worst':>8}  port")
    for group in GROUPS + ["other"]:
        for check in ("setup", "hold", "clock_to_output"):
            if (group, check) not in worst:
                continue
            difference, key = worst[(group, check)]
            mark = "" if within(corner, key, difference) else "  FAIL"
            print(f"{group:12} {check:16} {counts[(group, check)]:5} {difference:+8.1f}  {key[1]} ({key[4]}){mark}")
    if tree:
        print(f"clock tree arcs not compared: {', '.join(sorted(set(tree)))}")
    return problems


def run_flat(handoff, signoff, out):
    """Times the flat design at both corners at once, two threads each."""
    sessions = {}
    for corner, (view, pvt) in CORNERS.items():
        if signoff:
            files = {"CHECK_TOP_NETLIST": "build/signoff/wsb_top/layout/final.v",
                     "CHECK_TOP_SPEF": f"build/signoff/wsb_top/parasitics/{pvt}.spef",
                     "CHECK_BANK_NETLIST": "build/signoff/wsb_bank/layout/final.v",
                     "CHECK_BANK_SPEF": f"build/signoff/wsb_bank/parasitics/{pvt}.spef"}
            files = {name: str(ROOT / file) for name, file in files.items()}
        else:
            files = {"CHECK_TOP_NETLIST": handoff / "wsb_top/wsb_top.v",
                     "CHECK_TOP_SPEF": handoff / f"wsb_top/wsb_top_{view}.spef",
                     "CHECK_BANK_NETLIST": handoff / "wsb_bank/wsb_bank.v",
                     "CHECK_BANK_SPEF": handoff / f"wsb_bank/wsb_bank_{view}.spef"}
        for file in files.values():
            if not Path(file).is_file():
                raise Problem(f"missing {file}")
        flat = out / f"flat_{corner}.txt"
        flat.unlink(missing_ok=True)
        env = dict(os.environ, CHECK_CORNER=corner, CHECK_OUT=str(flat), **{k: str(v) for k, v in files.items()})
        env.setdefault("FLOW_HOME", "/opt/orfs/flow")
        log = open(out / f"flat_{corner}.log", "w")
        sessions[corner] = subprocess.Popen(
            [os.environ.get("STA", "sta"), "-threads", "2", "-exit", "-no_splash", str(SCRIPT)],
            stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, env=env)
    for corner, session in sessions.items():
        if session.wait() != 0:
            raise Problem(f"the flat session at {corner} exited with {session.returncode}, "
                          f"see {out / f'flat_{corner}.log'}")
        log = (out / f"flat_{corner}.log").read_text(errors="replace")
        errors = [line for line in log.splitlines() if line.startswith("Error")]
        if errors:
            raise Problem(f"the flat session at {corner}: {errors[0]}")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("handoff", nargs="?", type=Path, help="hand-off folder")
    parser.add_argument("--signoff", action="store_true", help="read the flat design from sign-off's folders")
    parser.add_argument("--out", type=Path, help="folder for the flat figures (default HANDOFF/check)")
    parser.add_argument("--compare", nargs=2, metavar=("MODEL", "FLAT"), help="compare one model only")
    parser.add_argument("--corner", choices=sorted(CORNERS), help="corner of --compare")
    args = parser.parse_args(argv)
    problems = []
    try:
        if args.compare:
            if not args.corner:
                parser.error("--compare needs --corner")
            pairs = [(args.corner, Path(args.compare[0]), Path(args.compare[1]))]
        elif args.handoff:
            out = args.out or args.handoff / "check"
            out.mkdir(parents=True, exist_ok=True)
            models = {corner: args.handoff / f"wsb_top/wsb_top_{view}.lib" for corner, (view, _) in CORNERS.items()}
            for model in models.values():
                if not model.is_file():
                    raise Problem(f"missing {model}")
            run_flat(args.handoff, args.signoff, out)
            pairs = [(corner, models[corner], out / f"flat_{corner}.txt") for corner in CORNERS]
        else:
            parser.error("give a hand-off folder or --compare")
        for corner, model, flat in pairs:
            for file in (model, flat):
                if not file.is_file():
                    raise Problem(f"missing {file}")
            problems += [f"{corner}: {text}" for text in compare(corner, model, flat)]
    except (Problem, OSError, ValueError) as problem:
        problems.append(str(problem))
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"FAIL and {len(problems) - 40} more")
    print("top model check: " + ("FAIL" if problems else "pass"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
