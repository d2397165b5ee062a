#!/usr/bin/env python3
"""Lockstep of the working tree's wsb_top against a released commit, under Verilator."""

import argparse
import os
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "lockstep"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PREFIX = "ref_"
BUILD_LIMIT = 900
INCLUDE = re.compile(r'^(\s*`include\s+")([^"]+)(")', re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def fail(text):
    print(f"lockstep: FAIL {text}", flush=True)
    sys.exit(1)


def git(*args):
    done = subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True)
    if done.returncode:
        fail(f"git {' '.join(args)}: {done.stderr.strip() or 'nothing found'}")
    return done.stdout


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def reference_sources(commit):
    names = [Path(path).name for path in git("ls-tree", "--name-only", commit, "rtl/").split()]
    return {name: git("show", f"{commit}:rtl/{name}") for name in names}


def working_sources():
    return {path.name: path.read_text() for path in (ROOT / "rtl").iterdir() if path.is_file()}


def rtl_set(sources):
    """rtl/*.v and the files that they include, less the sensor's stub."""
    # rtl/tsdm.v holds only the sensor's ports; the model in views/tsdm takes its place.
    chosen = {name: text for name, text in sources.items() if name.endswith(".v") and name != "tsdm.v"}
    waiting = list(chosen.values())
    while waiting:
        for match in INCLUDE.finditer(waiting.pop()):
            name = match[2]
            if name not in chosen:
                if name not in sources:
                    fail(f"rtl/{name} is included but missing")
                chosen[name] = sources[name]
                waiting.append(sources[name])
    return chosen


def write_copy(sources, folder, prefix="", patch=None):
    """Write the set under folder/rtl, with every module renamed by prefix and the patch planted, each include pointing into the copy."""
    rtl = folder / "rtl"
    rtl.mkdir(parents=True)
    modules = set()
    for text in sources.values():
        modules |= set(MODULE.findall(strip_comments(text)))
    renamed = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b") if prefix and modules else None
    for name, text in sources.items():
        (rtl / name).write_text(renamed.sub(lambda match: prefix + match[1], text) if renamed else text)

    if patch:
        done = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i", str(patch)], cwd=folder,
                              capture_output=True, text=True)
        if done.returncode:
            print(done.stdout + done.stderr)
            fail(f"{patch} does not apply to the working tree's RTL")

    for path in rtl.iterdir():
        path.write_text(INCLUDE.sub(lambda match: f"{match[1]}{rtl / match[2]}{match[3]}", path.read_text()))
    return sorted(modules)


def sram_models(folder):
    """The kit's SRAM models, as the bench reads them."""
    folder.mkdir(parents=True)
    paths = []
    for name in ("fakeram_256x64", "fakeram7_256x32"):
        source = FLOW_HOME / "platforms" / "asap7" / "verilog" / f"{name}.v"
        if not source.is_file():
            fail(f"no model of {name} at {source}")
        # The kit models OR each write into the old word. Sign-off's bench
        # makes the write replace the word, and so do we.
        text = re.sub(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;", source.read_text())
        text = re.sub(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text)
        paths.append(folder / f"{name}.v")
        paths[-1].write_text(text)
    return paths


def build(work, files):
    argv = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
            "--top-module", "lockstep_tb", "--Mdir", str(work / "obj"), "-o", "lockstep",
            "--x-assign", "0", "--x-initial", "0",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
            "-DFUNCTIONAL", "-DUNIT_DELAY=", *map(str, files)]
    log = work / "build.log"
    start = time.time()
    try:
        with open(log, "w") as out:
            done = subprocess.run(argv, stdout=out, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"build time-out after {BUILD_LIMIT} s; see {log}")
    if done.returncode:
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:10]))
        fail(f"build; see {log}")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    print(f"lockstep: built with {version} in {time.time() - start:.0f} s", flush=True)
    return work / "obj" / "lockstep"


def run_seed(program, work, seed, cycles, limit):
    log = work / f"seed_{seed}.log"
    start = time.time()
    try:
        with open(log, "w") as out:
            # $fatal aborts, which must leave no core file.
            done = subprocess.run([str(program), f"+seed={seed}", f"+cycles={cycles}"], stdout=out,
                                  stderr=subprocess.STDOUT, timeout=limit, cwd=work,
                                  preexec_fn=lambda: resource.setrlimit(resource.RLIMIT_CORE, (0, 0)))
    except subprocess.TimeoutExpired:
        print(f"lockstep: FAIL seed {seed}: time-out after {limit} s; see {log}")
        return False
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("lockstep:"):
            print(line)
    passed = done.returncode == 0 and f"lockstep: PASS seed {seed}" in lines and not any("MISMATCH" in line for line in lines)
    if not passed and not any(line.startswith("lockstep: FAIL") for line in lines):
        print("\n".join(lines[-10:]))
        print(f"lockstep: FAIL seed {seed}: exit {done.returncode} without a verdict; see {log}")
    print(f"lockstep: seed {seed} ran in {time.time() - start:.0f} s", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ref", default="a823a1b", help="released commit (default a823a1b, release 1.0)")
    parser.add_argument("--seeds", default="1,2,3", help="comma-separated seeds")
    parser.add_argument("--cycles", type=int, default=200000, help="clk cycles a seed (default 200000)")
    parser.add_argument("--limit", type=int, default=300, help="seconds a seed may run (default 300)")
    parser.add_argument("--fault", type=Path, help="patch planted in the copy of the working tree's RTL (patch -p1)")
    args = parser.parse_args()
    start = time.time()

    for tool in ("verilator", "git", "make", "patch"):
        if not shutil.which(tool):
            fail(f"missing tool {tool}")
    commit = git("rev-parse", "--verify", "--quiet", f"{args.ref}^{{commit}}").strip()
    seeds = [int(seed) for seed in args.seeds.split(",") if seed.strip()]

    # A planted fault builds in a folder of its own, so the clean build stays.
    work = ROOT / "build" / "lockstep" / (args.fault.stem if args.fault else "clean")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # both copies
    modules = write_copy(rtl_set(reference_sources(commit)), work / "ref", PREFIX)
    write_copy(rtl_set(working_sources()), work / "new", patch=args.fault and args.fault.resolve())
    print(f"lockstep: release {args.ref} ({commit[:12]}) with {len(modules)} modules renamed {PREFIX}*, "
          f"against the working tree's rtl/", flush=True)
    if args.fault:
        print(f"lockstep: planted {args.fault} in the copy of the working tree", flush=True)

    # Models are shared by both tops: the SRAMs, the sensor and the clock gate cell.
    files = [ROOT / "tb" / "tsdm_env.sv", ROOT / "views" / "tsdm" / "tsdm_model.v", ROOT / "tests" / "xcheck" / "icg_model.v",
             *sram_models(work / "models"),
             *sorted((work / "ref" / "rtl").glob("*.v")), *sorted((work / "new" / "rtl").glob("*.v")),
             HERE / "lockstep_tb.sv"]
    program = build(work, files)

    passed = sum(run_seed(program, work, seed, args.cycles, args.limit) for seed in seeds)
    verdict = "PASS" if passed == len(seeds) else "FAIL"
    print(f"lockstep: {verdict}, {passed} of {len(seeds)} seeds of {args.cycles} cycles in {time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
