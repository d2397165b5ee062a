#!/usr/bin/env python3
"""Writes manifest.txt of a hand-off folder: each file with its size, hash and maker.

    python3 scripts/handoff_manifest.py HANDOFF [--command 'make handoff']

Every file that make handoff writes must be there and no other, or the
manifest is not written.
"""

import argparse
import datetime
import fnmatch
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
BANK_RESULTS = "build/wsb_bank/results/asap7/wsb_bank/base"
TOP_ECO = "build/wsb_top/results/asap7/wsb_top/eco"


def expected():
    """{path or pattern: what made it}; patterns may match several files, paths exactly one."""
    files = {
        "wsb_bank/wsb_bank.lef": "make bank-views (flow/wsb_bank/views.tcl at SS), copied",
        "wsb_bank/wsb_bank.v": f"make bank-final (ORFS final), copied from {BANK_RESULTS}/6_final.v",
        "wsb_bank/wsb_bank.gds": f"make bank-final (ORFS do-gds), copied from {BANK_RESULTS}/6_final.gds",
        "wsb_top/wsb_top.v": f"make top-eco, copied from {TOP_ECO}/6_final.v",
        "wsb_top/wsb_top.gds": f"make top-eco (ORFS do-gds, the bank's GDS merged), copied from {TOP_ECO}/6_final.gds",
        "wsb_top/wsb_top.lef": "flow/lib/top_views.tcl at SS on the ECO's final database and SPEF",
        "tsdm/tsdm_model.v": "views/tsdm/tsdm_model.v, copied",
        "tsdm/tsdm_env.sv": "tb/tsdm_env.sv, copied (the model's package)",
        "tsdm/tsdm.v": "rtl/tsdm.v, copied (ports-only stub)",
        "tsdm/tsdm_views.py": "scripts/tsdm_views.py, copied (the generator)",
        "tsdm/tsdm.lef": "scripts/tsdm_views.py, equal to views/tsdm/tsdm.lef",
        "logs/*.log": "session log",
        "check/flat_*.txt": "scripts/check_top_model.tcl (flat figures)",
        "check/flat_*.log": "scripts/check_top_model.tcl (session log)",
    }
    for view, pvt in CORNERS.items():
        name = {"ss": "slow", "tt": "typical", "ff": "fast"}[view]
        files[f"wsb_bank/wsb_bank_{view}.lib"] = f"make bank-views (flow/wsb_bank/views.tcl at {pvt}), copied from wsb_bank_{name}.lib"
        files[f"wsb_bank/wsb_bank_{view}.spef"] = f"make bank-final (ORFS final extraction), copied from {BANK_RESULTS}/6_final.spef"
        files[f"wsb_top/wsb_top_{view}.lib"] = f"flow/lib/top_views.tcl at {pvt} on the ECO's final database and SPEF"
        files[f"wsb_top/wsb_top_{view}.spef"] = f"make top-eco (ORFS final extraction), copied from {TOP_ECO}/6_final.spef"
        for bank in BANKS:
            files[f"wsb_top/{bank}_{view}.spef"] = f"link to wsb_bank/wsb_bank_{view}.spef, for {bank}"
        files[f"tsdm/tsdm_{view}.lib"] = f"scripts/tsdm_views.py, equal to views/tsdm/tsdm_{view}.lib"
    for level in ("wsb_bank", "wsb_top"):
        for mode in ("func", "shift"):
            files[f"{level}/{level}_{mode}.sdc"] = (f"flow/lib/mode_sdc.tcl at SS: flow/{level}/{mode}.sdc with "
                                                    f"SIGNOFF_MODE set, on the final database and SPEF")
    return files


def sha256(path, skip=None):
    """Hash of a file, leaving out lines that start with skip."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if skip is None or not line.startswith(skip):
                digest.update(line)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", "--no-optional-locks", *args], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"handoff_manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def parasitics_note(folder):
    """Whether the handed-off extraction equals sign-off's, the date line aside."""
    lines = []
    for level in ("wsb_bank", "wsb_top"):
        signoff = ROOT / f"build/signoff/{level}/parasitics/SS.spef"
        if not signoff.is_file():
            lines.append(f"{level}: sign-off's extraction not found, not compared")
        elif sha256(folder / f"{level}/{level}_ss.spef", b"*DATE") == sha256(signoff, b"*DATE"):
            lines.append(f"{level}: equal to sign-off's own extraction (build/signoff/{level}/parasitics) but for its date line")
        else:
            lines.append(f"{level}: DIFFERS from sign-off's own extraction (build/signoff/{level}/parasitics)")
    return lines


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--command", default="make handoff", help="the command that wrote the folder")
    args = parser.parse_args(argv)
    folder = args.handoff

    # Every expected file, and nothing else
    files = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                   if path.is_file() and path.name != "manifest.txt")
    makers = expected()
    problems = []
    for key in makers:
        found = [name for name in files if fnmatch.fnmatchcase(name, key)]
        if "*" not in key and len(found) != 1:
            problems.append(f"missing {key}")
    rows = []
    for name in files:
        maker = next((maker for key, maker in makers.items() if fnmatch.fnmatchcase(name, key)), None)
        if maker is None:
            problems.append(f"unexpected {name}")
            continue
        if (folder / name).stat().st_size == 0:
            problems.append(f"empty {name}")
        rows.append((name, maker))
    if problems:
        for problem in problems:
            print(f"handoff_manifest: {problem}")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    lines = [
        "Bikaner-WSB hand-off views",
        "",
        f"commit      {commit}",
        f"work tree   {len(changed)} tracked files changed against the commit" + (f": {', '.join(changed)}" if changed else ""),
        f"command     {args.command}",
        f"written     {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "layouts     " + ("taken through make's stamped targets bank-final, bank-views and top-eco"
                          if args.command == "make handoff" else "taken as built, their stamps not checked"),
        "parasitics  the flow's extraction (6_final.spef of the bank and of the top's ECO), one RC corner",
        "            copied to each of SS, TT and FF, and for each bank instance under wsb_top/",
    ]
    lines += [f"            {line}" for line in parasitics_note(folder)]
    lines += ["", f"{'bytes':>11}  {'sha256':64}  {'file':30}  made by"]
    for name, maker in rows:
        path = folder / name
        lines.append(f"{path.stat().st_size:11}  {sha256(path)}  {name:30}  {maker}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {folder / 'manifest.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
