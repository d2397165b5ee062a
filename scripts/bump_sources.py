#!/usr/bin/env python3
"""Writes the bump feed points that flow/lib/top_bumps.tcl prints into the
[power] sources of signoff/wsb_top.toml.

    python3 scripts/bump_sources.py BUMPS_LOG [TOML]
"""

import re
import sys


def main():
    log = open(sys.argv[1]).read()
    path = sys.argv[2] if len(sys.argv) > 2 else "signoff/wsb_top.toml"
    text = open(path).read()
    printed = dict(re.findall(r"^sources\.(\w+) = (\[.*\])$", log, re.M))
    for net in ("VDD", "VSS", "VDD_TS"):
        points = re.findall(r'\["M9", [0-9.]+, [0-9.]+\]', printed.get(net, ""))
        if not points:
            sys.exit(f"bump_sources: no feed points for {net} in {sys.argv[1]}")
        block = "sources.%s = [\n%s\n]" % (net, ",\n".join("  " + point for point in points))
        text, count = re.subn(r"^sources\.%s = \[\n.*?\n\]" % net, lambda match: block, text, flags=re.M | re.S)
        if count != 1:
            sys.exit(f"bump_sources: no single sources.{net} block in {path}")
        print(f"{net}: {len(points)} feed points")
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
