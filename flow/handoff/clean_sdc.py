#!/usr/bin/env python3
"""Makes a constraints file of write_sdc self-contained: the writer's banner gives way to a header
of our own, and nothing may refer to the machine, a helper or a file that it sources."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--raw", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--header", required=True, help="header lines, separated by |")
args = parser.parse_args()

MACHINE = re.compile(r"(^|[\s\[;{])(source|include|read_sdc)\s|/opt/|/work/|/var/|/home/|/tmp/|/usr/|\$::env|\$env\b|"
                     r"\benv\(|at_mean_arrival|mean_clock_arrival|clock_arrival|port_bits|signoff")

lines = open(args.raw).read().splitlines()
faults = [f"line {number}: {line.strip()[:100]}" for number, line in enumerate(lines, 1) if MACHINE.search(line)]
if not any(line.startswith("create_clock") for line in lines):
    faults.append("no create_clock")
for fault in faults:
    print(f"SDC REFERS TO THE MACHINE OR IS INCOMPLETE: {args.raw}: {fault}")
if faults:
    sys.exit(f"clean_sdc: FAIL, {len(faults)} lines")

body = [line for line in lines if not line.startswith("# Created by write_sdc")]
while body and set(body[0]) <= {"#"}:
    body.pop(0)
with open(args.out, "w") as out:
    for line in args.header.split("|"):
        out.write(f"# {line}\n")
    out.write("\n".join(body) + "\n")
