#!/usr/bin/env python3
"""Broken copies of the slice's SDF and parasitics, one per timed gate-level check."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"gate_timed_bad_sdf.py: {message}")


def cell_block(lines, pattern):
    """Start and end line of the one CELL block whose instance matches the pattern."""
    found = []
    for number, line in enumerate(lines):
        match = re.match(r"^\s*\(INSTANCE (.+)\)\s*$", line)
        if match and re.fullmatch(pattern, match.group(1).replace("\\", "")):
            found.append(number)
    if len(found) != 1:
        fail(f"{len(found)} instances match {pattern}, expected 1")
    start = found[0] - 2
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("(") - lines[end].count(")")
        if depth == 0:
            return start, end, lines[found[0]].split("INSTANCE ")[1].rstrip().rstrip(")")
    fail(f"unterminated CELL block at line {start + 1}")


def long_hold(lines, chains):
    """Flop 60 of slice chain 5 needs its scan input held 5 ns after the clock."""
    flops = []
    current = None
    for line in open(chains):
        header = re.match(r"^chain (\d+) ", line)
        if header:
            current = int(header.group(1))
        elif current == 5 and line.strip():
            flops.append(line.strip().replace("\\", ""))
    if len(flops) < 60:
        fail(f"slice chain 5 has {len(flops)} flops")
    start, end, name = cell_block(lines, re.escape(flops[59]))
    count = 0
    for number in range(start, end):
        if re.match(r"^\s*\(HOLD \((posedge|negedge) SCD\)", lines[number]):
            lines[number] = re.sub(r"\([-\d.]+::[-\d.]+\)\)\s*$", "(5.0000::5.0000))\n", lines[number])
            count += 1
    if count != 2:
        fail(f"{name} has {count} SCD hold checks, expected 2")
    print(f"long_hold: {flops[59]} (flop 60 of slice chain 5) needs SCD held 5 ns after its clock")
    return lines


def slow_reset(lines):
    """The fr_valid flop takes 100 ns to fall after its reset."""
    start, end, name = cell_block(lines, r"u_egress\.fr_valid\$\S*")
    count = 0
    for number in range(start, end):
        if re.match(r"^\s*\(IOPATH RESET_B Q ", lines[number]):
            lines[number] = re.sub(r"\(IOPATH RESET_B Q .*", "(IOPATH RESET_B Q () (100.0000::100.0000))",
                                   lines[number].rstrip("\n")) + "\n"
            count += 1
    if count != 1:
        fail(f"{name} has {count} reset arcs, expected 1")
    print(f"slow_reset: {name.replace(chr(92), '')} takes 100 ns from RESET_B to Q")
    return lines


def open_net(text):
    """The parasitics of the first net that a flop's Q drives, left out."""
    blocks = list(re.finditer(r"^\*D_NET (\S+) .*?^\*END\s*$\n?", text, re.M | re.S))
    for block in blocks:
        if re.search(r"^\*CONN\s*$.*?^\*I \S+:Q O ", block.group(0), re.M | re.S):
            print(f"open_net: parasitics of net {block.group(1)} left out")
            return text[:block.start()] + text[block.end():]
    fail("no net driven by a flop's Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=["long_hold", "slow_reset", "open_net"])
    parser.add_argument("--sdf", help="one slice instance's prepared SDF")
    parser.add_argument("--spef", help="the slice's parasitics, for open_net")
    parser.add_argument("--slice-chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.case == "open_net":
        with open(args.out, "w") as out:
            out.write(open_net(open(args.spef).read()))
        return
    lines = open(args.sdf).read().splitlines(keepends=True)
    if args.case == "long_hold":
        lines = long_hold(lines, args.slice_chains)
    else:
        lines = slow_reset(lines)
    with open(args.out, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
