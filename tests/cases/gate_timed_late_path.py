#!/usr/bin/env python3
"""A slice SDF with one flop-to-flop wire made longer than the core period, for the timed at-speed run.

The wire joins the Q of scan flop A to the D of scan flop B. In the at-speed run B then takes A's
loaded value at the capture pulse instead of the value that A launched at the first pulse, which
the zero-delay unload holds. The case takes the first such pair where the two differ, so that
exactly one unload bit must come out wrong, and prints that bit.
"""

import argparse
import re
import sys

MASK = 0xFFFFFFFF


def fail(message):
    sys.exit(f"gate_timed_late_path.py: {message}")


def patterns(port, periods):
    """The bench's scan_in stream of one chain (make_patterns in tb/gate/hsw_gate_tb.sv)."""
    state = 0x9E3779B9 ^ (((port + 1) * 0x85EBCA6B) & MASK)
    bits = []
    for _ in range(periods):
        state ^= (state << 13) & MASK
        state ^= state >> 17
        state ^= (state << 5) & MASK
        bits.append((state >> 11) & 1)
    return bits


def chain_flops(path):
    """Flops of each chain of a stitching report, from scan_in to scan_out."""
    chains = {}
    current = None
    for line in open(path):
        header = re.match(r"^chain (\d+) ", line)
        if header:
            current = int(header.group(1))
            chains[current] = []
        elif line.strip() and current is not None:
            chains[current].append(line.strip().replace("\\", ""))
    if not chains:
        fail(f"no chain in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True, help="the slice instance's SDF as the runs read it")
    parser.add_argument("--slice-chains", required=True, help="the slice's stitching report")
    parser.add_argument("--chains", required=True, help="the bench's chain table")
    parser.add_argument("--reference", required=True, help="the zero-delay unload of the at-speed run")
    parser.add_argument("--first-port", type=int, required=True, help="top port of the instance's chain 0")
    parser.add_argument("--delay", type=float, default=10.0, help="ns added to the wire")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lengths = {}
    for row in open(args.chains):
        port, group, length = (int(value) for value in row.split())
        lengths[port] = length
    load = max(lengths.values())
    reference = {}
    for row in open(args.reference):
        port, bits = row.split()
        reference[int(port)] = bits

    # chain, position from scan_in (1 first) and loaded value of every scan flop of the slice
    place = {}
    for chain, flops in chain_flops(args.slice_chains).items():
        port = args.first_port + chain
        if len(flops) != lengths.get(port):
            fail(f"slice chain {chain} has {len(flops)} flops, the chain table {lengths.get(port)} at port {port}")
        stream = patterns(port, 2 * load + 2)
        for position, name in enumerate(flops, 1):
            place[name] = (port, position, stream[load - position])

    lines = open(args.sdf).read().splitlines(keepends=True)
    wire = re.compile(r"^(\s*\(INTERCONNECT (\S+)\.Q (\S+)\.D )(.*)\)\s*$")
    for number, line in enumerate(lines):
        match = wire.match(line)
        if not match:
            continue
        source, sink = (name.replace("\\", "") for name in match.group(2, 3))
        if source not in place or sink not in place:
            continue
        port, position, _ = place[sink]
        bit = lengths[port] - position
        loaded = place[source][2]
        captured = reference[port][bit]
        if captured not in "01" or int(captured) == loaded:
            continue
        values = re.findall(r"\(([-\d.]+)::([-\d.]+)\)", match.group(4))
        if len(values) not in (1, 2):
            fail(f"unparsed delays at line {number + 1}: {line.strip()}")
        longer = " ".join(f"({float(low) + args.delay:.4f}::{float(high) + args.delay:.4f})" for low, high in values)
        lines[number] = f"{match.group(1)}{longer})\n"
        with open(args.out, "w") as handle:
            handle.writelines(lines)
        print(f"late_path: wire {source}.Q to {sink}.D {args.delay} ns longer, line {number + 1}")
        print(f"late_path: expect: GATE FAIL atspeed: scan_out[{port}] unload bit {bit} is {loaded}, "
              f"the reference has {captured} (flop {position} of {lengths[port]} from scan_in)")
        return
    fail(f"no wire from a scan flop's Q to a scan flop's D whose late value would differ, in {args.sdf}")


if __name__ == "__main__":
    main()
