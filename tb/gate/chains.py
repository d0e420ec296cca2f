#!/usr/bin/env python3
"""Table of the block's scan chains for the gate-level bench: top port, shift group and length."""

import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")


def read_chains(path):
    """Lengths of the chains in a stitching report, by the port index of the level."""
    lengths = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = HEADER.match(line)
        if match:
            chain, port_in, port_out = (int(g) for g in match.groups())
            if not chain == port_in == port_out or chain in lengths:
                sys.exit(f"chains.py: {path}:{number}: unexpected chain header '{line}'")
            current = chain
            lengths[chain] = 0
        elif line.startswith("  ") and line.strip() and current is not None:
            lengths[current] += 1
        elif line.strip():
            sys.exit(f"chains.py: {path}:{number}: unparsed line '{line}'")
    if not lengths:
        sys.exit(f"chains.py: no chain in {path}")
    return lengths


def scan_flops(path):
    return len(re.findall(r"^\s*sg13g2_sdfrbpq_\d+\s", open(path).read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-count", type=int, required=True)
    parser.add_argument("--slice-count", type=int, required=True)
    parser.add_argument("--groups", nargs="+", required=True, help="instance and first port, per slice")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = read_chains(args.top_chains)
    part = read_chains(args.slice_chains)
    faults = []
    if sorted(top) != list(range(args.top_count)):
        faults.append(f"top report has chains {sorted(top)}, expected 0 to {args.top_count - 1}")
    if sorted(part) != list(range(args.slice_count)):
        faults.append(f"slice report has chains {sorted(part)}, expected 0 to {args.slice_count - 1}")

    # every scan flop of a level sits in one of its chains
    for level, lengths, netlist in (("top", top, args.top_netlist), ("slice", part, args.slice_netlist)):
        flops = scan_flops(netlist)
        if sum(lengths.values()) != flops:
            faults.append(f"{level}: chains hold {sum(lengths.values())} flops, the netlist has {flops} scan flops")

    rows = [(chain, 0, length) for chain, length in sorted(top.items())]
    pairs = list(zip(args.groups[0::2], args.groups[1::2]))
    for group, (instance, first) in enumerate(pairs, 1):
        if int(first) != len(rows):
            faults.append(f"{instance} starts at port {first}, expected {len(rows)}")
        rows += [(int(first) + chain, group, length) for chain, length in sorted(part.items())]

    for port, group, length in rows:
        if length > args.max_length:
            faults.append(f"chain at scan_in[{port}] holds {length} flops, more than {args.max_length}")
    if faults:
        sys.exit("chains.py: " + "\nchains.py: ".join(faults))

    with open(args.out, "w") as out:
        for port, group, length in rows:
            out.write(f"{port} {group} {length}\n")
    print(f"{len(rows)} chains, {sum(r[2] for r in rows)} flops, longest {max(r[2] for r in rows)}")


if __name__ == "__main__":
    main()
