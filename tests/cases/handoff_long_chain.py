#!/usr/bin/env python3
"""A copy of a stitching report in which one chain is a flop longer than the netlist's."""

import re
import sys

source, chain, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
lines = open(source).read().splitlines(keepends=True)
for number, line in enumerate(lines):
    match = re.match(r"(chain (\d+)\s+)(\d+)( flops.*)", line, re.S)
    if match and int(match.group(2)) == chain:
        lines[number] = f"{match.group(1)}{int(match.group(3)) + 1}{match.group(4)}"
        break
else:
    sys.exit(f"{source} has no chain {chain}")
open(target, "w").write("".join(lines))
