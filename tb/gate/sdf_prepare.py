#!/usr/bin/env python3
"""Fit a level's SDF to its simulation netlist and to the kit's models."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) ")
# a check whose data event carries the same condition as its reference event
DATA_COND = re.compile(r"^(\s*\((?:SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM) )"
                       r"\(COND (\S+) (\((?:posedge|negedge) [^()]+\)|[^()\s]+)\)( \(COND \2 .*)$", re.S)


def fail(message):
    sys.exit(f"sdf_prepare.py: {message}")


def instances(path):
    """Instance names of a netlist, as SDF writes them (dots and brackets escaped)."""
    names = {}
    for match in INSTANCE.finditer(open(path).read()):
        if match.group(1) in KEYWORDS:
            continue
        plain = match.group(2).lstrip("\\")
        names[re.sub(r"([.\[\]$])", r"\\\1", plain)] = match.group(1)
    return names


def owner(pin):
    """Instance part of an SDF pin name, or None for a port of the level."""
    parts = re.split(r"(?<!\\)\.", pin)
    return ".".join(parts[:-1]) if len(parts) > 1 else None


def triples(text):
    """Rise and fall (min, max) pairs of a delay value list."""
    values = [(float(low), float(high)) for low, high in re.findall(r"\(([-\d.]+)::([-\d.]+)\)", text)]
    if len(values) == 1:
        values *= 2
    if len(values) != 2:
        fail(f"unparsed delay '{text.strip()}'")
    return values


def with_added(line, extra):
    """An INTERCONNECT line with extra rise and fall delays added to its own."""
    head = re.match(r"^(\s*\(INTERCONNECT \S+ \S+ )(.*)\)\s*$", line)
    own = triples(head.group(2))
    total = [(a + c, b + d) for (a, b), (c, d) in zip(own, extra)]
    return head.group(1) + " ".join(f"({low:.4f}::{high:.4f})" for low, high in total) + ")\n"


def iopath_with_added(line, extra):
    """An IOPATH line with extra rise and fall delays added to its own."""
    head = re.match(r"^(\s*\(IOPATH \S+ \S+ )(.*)\)\s*$", line)
    if not head:
        fail(f"unparsed arc '{line.strip()}'")
    own = triples(head.group(2))
    total = [(a + c, b + d) for (a, b), (c, d) in zip(own, extra)]
    return head.group(1) + " ".join(f"({low:.4f}::{high:.4f})" for low, high in total) + ")\n"


def cells(lines):
    """Start and end line of every CELL block."""
    start = None
    depth = 0
    for number, line in enumerate(lines):
        if line.startswith(" (CELL"):
            start = number
            depth = 0
        if start is not None:
            depth += line.count("(") - line.count(")")
            if depth == 0:
                yield start, number
                start = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--netlist", required=True, help="the simulation copy, without inert cells")
    parser.add_argument("--drop-cell", nargs="*", default=[],
                        help="cell types whose entries go: views of hardened levels")
    parser.add_argument("--expect-dropped", type=int, default=0)
    parser.add_argument("--clock-copy", nargs="*", default=[],
                        help="CELLTYPE:FROM:TO, read arcs of clock pin FROM given to clock pin TO as well")
    parser.add_argument("--reference-cond", nargs="*", default=[],
                        help="cell types whose models condition a check on its reference event alone")
    parser.add_argument("--drop-checks", nargs="*", default=[],
                        help="CELLTYPE:REGEX, checks whose data pin matches go")
    parser.add_argument("--sync-first", nargs="*", default=[],
                        help="patterns of the first stages of synchronizers, whose D checks go")
    parser.add_argument("--moved-wires", help="top: file that takes the wires into the dropped cells' pins")
    parser.add_argument("--port-wires", help="hardened level: the top's wires into its pins, from --moved-wires")
    parser.add_argument("--instance", help="hardened level: its instance in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = instances(args.layout_netlist)
    kept = instances(args.netlist)
    inert = {name for name in layout if name not in kept}
    drop_instances = {name for name, master in layout.items() if master in args.drop_cell}
    lines = open(args.sdf).read().splitlines(keepends=True)
    if not lines or not lines[0].startswith("(DELAYFILE"):
        fail(f"{args.sdf} is not an SDF file")

    copies = {}
    for rule in args.clock_copy:
        celltype, source, target = rule.split(":")
        copies.setdefault(celltype, []).append((source, target))

    # wires of the top into this instance's pins, added to the instance's own from each pin
    incoming = {}
    if args.port_wires:
        for row in open(args.port_wires):
            instance, port, values = row.rstrip("\n").split("\t")
            if instance == args.instance:
                incoming[port] = triples(values)
        if not incoming:
            fail(f"no wire into {args.instance} in {args.port_wires}")
    drops = {}
    for rule in args.drop_checks:
        celltype, pattern = rule.split(":", 1)
        drops.setdefault(celltype, []).append(re.compile(pattern))
    dropped_checks = 0
    sync_checks = 0
    sync_stages = set()
    used = set()
    moved_wires = []

    # The simulator applies no wire to a port of the level itself, so each such wire is added to
    # the arcs of the cell that drives it.
    port_wires = {}
    for line in lines:
        wire = INTERCONNECT.match(line)
        if wire and owner(wire.group(2)) is None:
            port_wires[wire.group(1)] = triples(line.split(None, 3)[3])
    folded = set()

    out = []
    dropped_cells = 0
    dropped_wires = 0
    copied = 0
    reconditioned = 0
    unknown = []
    position = 0
    for start, end in cells(lines):
        out += lines[position:start]
        block = lines[start:end + 1]
        position = end + 1
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', block[1])
        instance = re.search(r"\(INSTANCE ?(.*?)\)", block[2])
        if not celltype or not instance:
            fail(f"unparsed CELL header at line {start + 1}")
        celltype, instance = celltype.group(1), instance.group(1)
        if celltype in args.drop_cell:
            dropped_cells += 1
            continue
        if instance and instance not in kept:
            unknown.append(f"cell {instance}")
        plain = instance.replace("\\", "")
        first_stage = any(fnmatch.fnmatchcase(plain, pattern) for pattern in args.sync_first)
        result = []
        for line in block:
            wire = INTERCONNECT.match(line)
            if wire:
                source, sink = wire.groups()
                ends = [owner(pin) for pin in wire.groups()]
                # The simulator resolves no wire into a hierarchical instance's pin, so these move
                # into that instance's own SDF.
                if ends[1] in drop_instances:
                    moved_wires.append((ends[1], sink[len(ends[1]) + 1:], line.split(None, 3)[3].rstrip()[:-1]))
                    continue
                if ends[1] is None:
                    continue
                if ends[0] is None and incoming:
                    if source not in incoming:
                        fail(f"no wire of the top into {args.instance}.{source}")
                    line = with_added(line, incoming[source])
                    used.add(source)
                if any(name in inert for name in ends if name):
                    dropped_wires += 1
                    continue
                unknown += [f"pin {pin}" for pin, name in zip(wire.groups(), ends) if name and name not in kept]
            # The first stage of a synchronizer samples another clock's data by design, so its setup
            # and hold checks on D go. What it passes on is timed from its own clock.
            if first_stage and re.match(r"^\s*\((?:SETUP|HOLD|SETUPHOLD) \((?:posedge|negedge) D\)", line):
                sync_checks += 1
                sync_stages.add(instance)
                continue
            # The kit's Liberty and model give the SRAM's bit-mask checks different conditions
            # (A_RW_ACCESS and A_W_ACCESS), so no check of the model takes them. The buffers tie
            # every mask pin high, so these checks can never fire.
            data = re.match(r"^\s*\((?:SETUP|HOLD|SETUPHOLD) (?:\(COND \S+ )?\(?(?:posedge |negedge )?([^()\s]+)", line)
            if data and any(pattern.search(data.group(1)) for pattern in drops.get(celltype, [])):
                dropped_checks += 1
                continue
            # The kit's SRAM model puts each check's condition on the clock (&&&), and the simulator
            # applies an SDF check only where the conditions sit alike, so the data event's copy goes.
            check = DATA_COND.match(line) if celltype in args.reference_cond else None
            if check:
                line = check.group(1) + check.group(3) + check.group(4)
                reconditioned += 1
            arc = re.match(r"^\s*\(IOPATH \S+ (\S+) ", line)
            if arc and f"{instance}.{arc.group(1)}" in port_wires:
                line = iopath_with_added(line, port_wires[f"{instance}.{arc.group(1)}"])
                folded.add(f"{instance}.{arc.group(1)}")
            result.append(line)
            for clock, target in copies.get(celltype, []):
                arc = re.match(r"^(\s*\(IOPATH )" + re.escape(clock) + r"( .*)$", line, re.S)
                if arc:
                    result.append(arc.group(1) + target + arc.group(2))
                    copied += 1
        out += result
    out += lines[position:]

    if set(port_wires) != folded:
        fail(f"{len(set(port_wires) - folded)} wires to the level's ports meet no arc of their driver, "
             f"first {sorted(set(port_wires) - folded)[:3]}")
    if unknown:
        fail(f"{len(unknown)} names of {args.sdf} are not in {args.netlist}, first {unknown[:3]}")
    if dropped_cells != args.expect_dropped:
        fail(f"dropped {dropped_cells} cells of type {' '.join(args.drop_cell)}, expected {args.expect_dropped}")
    if args.sync_first and not sync_stages:
        fail(f"no synchronizer first stage matches {' '.join(args.sync_first)}")
    if incoming and used != set(incoming):
        fail(f"{len(set(incoming) - used)} wires into {args.instance} meet no wire inside it, "
             f"first {sorted(set(incoming) - used)[:3]}")
    if args.moved_wires:
        with open(args.moved_wires, "w") as handle:
            handle.writelines(f"{instance}\t{port}\t{values}\n" for instance, port, values in moved_wires)
    elif moved_wires:
        fail(f"{len(moved_wires)} wires into {' '.join(args.drop_cell)} pins and no --moved-wires")
    if args.reference_cond and reconditioned == 0:
        fail(f"no check of {' '.join(args.reference_cond)} had a condition on its data event")
    if args.clock_copy and copied == 0:
        fail(f"no read arc copied for {' '.join(args.clock_copy)}")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"{args.out}: {dropped_cells} view cells and {dropped_wires} wires to inert cells dropped, "
          f"{copied} read arcs copied to the BIST clocks, {reconditioned} check conditions kept on the clock "
          f"alone, {len(moved_wires)} wires into hardened instances moved out, {len(used)} pins given the top's "
          f"wire, {len(folded)} wires to the level's ports added to their drivers' arcs (at most "
          f"{max([value for values in port_wires.values() for pair in values for value in pair], default=0.0):.4f} ns), "
          f"{dropped_checks} bit-mask checks dropped, {sync_checks} D checks of {len(sync_stages)} synchronizer "
          f"first stages dropped")


if __name__ == "__main__":
    main()
