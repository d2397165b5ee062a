#!/usr/bin/env python3
"""The lockstep harness under Verilator and under Icarus Verilog, with the release's 24 ports compared between the two."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import run as lockstep  # noqa: E402

ROOT = lockstep.ROOT
RESET_CYCLES = 20

def fail(text):
    print(f"cross_sim: FAIL {text}", flush=True)
    sys.exit(1)


def harness(folder):
    """lockstep_tb.sv, printing the release's ports at every sample."""
    text = (HERE / "lockstep_tb.sv").read_text()
    ports = re.findall(r"^\s*`COMPARE\((\w+)\)", text, re.M)
    line = (f'    $display("sample %0d %s{" %h" * len(ports)}", cycle, domain, '
            + ", ".join(f"ref_{port}" for port in ports) + ");\n")
    task = "  task automatic compare_outputs(string domain);\n"
    if task not in text:
        fail("lockstep_tb.sv has no compare_outputs task to print from")
    text = text.replace(task, task + line)
    path = folder / "cross_sim_tb.sv"
    path.write_text(text.replace("module lockstep_tb;", "module cross_sim_tb;"))
    return path, ports


def build(argv, log, what):
    try:
        with open(log, "w") as out:
            done = subprocess.run(argv, stdout=out, stderr=subprocess.STDOUT, timeout=lockstep.BUILD_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"{what} build time-out; see {log}")
    if done.returncode:
        print("\n".join(log.read_text(errors="replace").splitlines()[-10:]))
        fail(f"{what} build; see {log}")


def samples(argv, log, limit):
    """{(cycle, domain): values} of one run."""
    try:
        with open(log, "w") as out:
            subprocess.run(argv, stdout=out, stderr=subprocess.STDOUT, timeout=limit)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {limit} s; see {log}")
    lines = log.read_text(errors="replace").splitlines()
    if not any(line.startswith("lockstep: PASS") for line in lines):
        print("\n".join(lines[-10:]))
        fail(f"the run gave no verdict of its own lockstep; see {log}")
    found = {}
    for line in lines:
        if line.startswith("sample "):
            words = line.split()
            found[int(words[1]), words[2]] = words[3:]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ref", default="a823a1b", help="released commit (default a823a1b, release 1.0)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=3000, help="clk cycles (default 3000)")
    parser.add_argument("--limit", type=int, default=600, help="seconds a run may take (default 600)")
    args = parser.parse_args()
    start = time.time()

    for tool in ("verilator", "iverilog", "vvp", "git"):
        if not shutil.which(tool):
            fail(f"missing tool {tool}")
    commit = lockstep.git("rev-parse", "--verify", "--quiet", f"{args.ref}^{{commit}}").strip()

    work = ROOT / "build" / "lockstep" / "cross_sim"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # both tops, as the lockstep check builds them
    lockstep.write_copy(lockstep.rtl_set(lockstep.reference_sources(commit)), work / "ref", lockstep.PREFIX)
    lockstep.write_copy(lockstep.rtl_set(lockstep.working_sources()), work / "new")
    rtl = [*sorted((work / "ref" / "rtl").glob("*.v")), *sorted((work / "new" / "rtl").glob("*.v"))]
    bench, ports = harness(work)

    # SRAM models, and a copy without the specify blocks, which Icarus rejects
    memories = lockstep.sram_models(work / "models")
    (work / "icarus_models").mkdir()
    icarus_memories = []
    for path in memories:
        icarus_memories.append(work / "icarus_models" / path.name)
        icarus_memories[-1].write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", path.read_text(), flags=re.S))
    shared = [ROOT / "tb" / "tsdm_env.sv", ROOT / "views" / "tsdm" / "tsdm_model.v", ROOT / "tests" / "xcheck" / "icg_model.v"]

    # builds
    build(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "--top-module", "cross_sim_tb",
           "--Mdir", str(work / "obj"), "-o", "cross_sim", "--x-assign", "0", "--x-initial", "0",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "-DUNIT_DELAY=",
           *map(str, [*shared, *memories, *rtl, bench])], work / "verilator_build.log", "Verilator")
    build(["iverilog", "-g2012", "-s", "cross_sim_tb", "-o", str(work / "cross_sim.vvp"), "-DFUNCTIONAL", "-DUNIT_DELAY=",
           *map(str, [*shared, *icarus_memories, *rtl, bench])], work / "icarus_build.log", "Icarus")
    print(f"cross_sim: built in {time.time() - start:.0f} s", flush=True)

    # runs
    plusargs = [f"+seed={args.seed}", f"+cycles={args.cycles}"]
    verilator = samples([str(work / "obj" / "cross_sim"), *plusargs], work / "verilator.log", args.limit)
    icarus = samples(["vvp", "-n", str(work / "cross_sim.vvp"), *plusargs], work / "icarus.log", args.limit)
    if verilator.keys() != icarus.keys():
        fail(f"the simulators took {len(verilator)} and {len(icarus)} samples")

    # Icarus starts every register unknown and Verilator at zero, so the
    # power-up reset is left out.
    compared = differing = 0
    first = None
    per_port = dict.fromkeys(ports, 0)
    for key in sorted(verilator):
        if key[0] <= RESET_CYCLES:
            continue
        compared += 1
        if verilator[key] != icarus[key]:
            differing += 1
            for port, one, other in zip(ports, verilator[key], icarus[key]):
                if one != other:
                    per_port[port] += 1
                    first = first or (key, port, one, other)
    if first:
        (cycle, domain), port, one, other = first
        print(f"cross_sim: first difference at cycle {cycle} ({domain} edge), port {port}: Verilator {one}, Icarus {other}")
        print("cross_sim: samples differing by port: " + ", ".join(f"{port} {count}" for port, count in per_port.items() if count))
    verdict = "FAIL" if differing else "PASS"
    print(f"cross_sim: {verdict}, {differing} of {compared} samples after the power-up reset differ "
          f"(seed {args.seed}, {args.cycles} cycles, {time.time() - start:.0f} s)")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
