#!/usr/bin/env python3
"""Chain inputs in functional mode, on a gate-level netlist.

    python3 scripts/check_scan_paths.py --netlist V [--netlist V ...] --top NAME

Both levels' functional constraints take setup away from the chain inputs,
because with scan_en low no register samples them. This proves it on the
netlist: every load that a chain input reaches through buffers is the scan
input of a scan flop, every such flop's scan enable is driven from scan_en
through buffers alone, and with the scan enable low the flop's next state,
as its Liberty function gives it, does not depend on its scan input. A
netlist that breaks any of these fails, as does one that can't be read.
"""

import argparse
import itertools
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import (KIT_LIBERTY, SCAN_DATA, SCAN_ENABLE, CheckError, Design, Parser,  # noqa: E402
                        evaluate, read_liberty, support)


def ignores_scan_input(cell):
    """Whether the flop's next state is the same for both scan inputs while
    its scan enable is low, for every value of its other inputs."""
    function = cell.state[3]["next_state"]
    others = sorted(support(function) - {SCAN_DATA, SCAN_ENABLE})
    for values in itertools.product((0, 1), repeat=len(others)):
        given = dict(zip(others, values), **{SCAN_ENABLE: 0})
        if evaluate(function, dict(given, **{SCAN_DATA: 0})) != evaluate(function, dict(given, **{SCAN_DATA: 1})):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", action="append", required=True, help="gate-level Verilog netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()
    problems = []
    try:
        modules = {}
        for path in args.netlist:
            modules.update(Parser(Path(path).read_text(), path).modules())
        used = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
        design = Design(modules, read_liberty(KIT_LIBERTY, used), args.top)

        # Input pins on each net
        loads = {}
        for index, (label, cell, pins) in enumerate(design.instances):
            for pin, net in pins.items():
                if cell.direction(pin.split("[")[0]) == "input":
                    loads.setdefault(design.find(net), []).append((index, pin))

        inputs = [bit for bit, direction in design.port_directions.items()
                  if direction == "input" and bit.split("[")[0] == args.scan_in]
        if not inputs:
            raise CheckError(f"{args.top} has no input {args.scan_in}")
        flops = set()
        memo = {}
        for port in sorted(inputs):
            front = [design.find(design.ports[port])]
            seen = set(front)
            reached = 0
            while front:
                net = front.pop()
                for index, pin in loads.get(net, []):
                    label, cell, pins = design.instances[index]
                    if cell.is_scan_flop() and pin == SCAN_DATA:
                        flops.add(index)
                        reached += 1
                        continue
                    outputs = [out for out in pins if cell.direction(out.split("[")[0]) == "output"
                               and cell.role(out)[0] == "buffer" and cell.role(out)[1] == pin]
                    if not outputs:
                        problems.append(f"{port} reaches {label} {pin} ({cell.name}), which is not a scan input")
                        continue
                    for out in outputs:
                        following = design.find(pins[out])
                        if following not in seen:
                            seen.add(following)
                            front.append(following)
            if reached == 0:
                problems.append(f"{port} reaches no scan flop")
            print(f"{port}: {reached} scan inputs")

        for index in sorted(flops):
            label, cell, pins = design.instances[index]
            if SCAN_ENABLE not in pins:
                problems.append(f"{label}: {SCAN_ENABLE} is unconnected")
                continue
            source = design.clock_source(pins[SCAN_ENABLE], memo)
            if source != args.scan_enable:
                problems.append(f"{label}: {SCAN_ENABLE} comes from {source}, not from {args.scan_enable} through buffers")
        for name in sorted({design.instances[index][1].name for index in flops}):
            if not ignores_scan_input(design.cells[name]):
                problems.append(f"{name}: the next state depends on {SCAN_DATA} with {SCAN_ENABLE} low")
        print(f"{args.top}: {len(inputs)} chain inputs reach {len(flops)} scan flops")
    except (CheckError, OSError, KeyError) as error:
        problems.append(f"the check could not run: {error}")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"check_scan_paths: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
