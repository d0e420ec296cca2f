#!/usr/bin/env python3
"""Power of one level by class, unit and register group, from a sign-off power run.

Reads the run's per-instance table (power/instances.tsv) and the workload's pin activity
(activity/activity.tcl). A register's clock pin share is taken from the registers of the same
cell whose data, output and scan input never toggled in the workload: their power, less leakage,
is what the clock pin draws, per clock transition. Every other register pays that per transition
of its own clock pin, and the rest of its power is counted as data.
"""

import argparse
import collections
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"POWER SPLIT FAIL: {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unknown header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    density = {}
    with open(path) as script:
        for line in script:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                density[name] = float(match.group(2))
    if not density:
        fail(f"{path}: no pin activity")
    return density


def classify(instance, cell):
    if cell.startswith("RM_") or cell.startswith("hsw_"):
        return "macros"
    if "slgcp" in cell or re.match(r"(clkbuf|clkload|clone|cts)", instance):
        return "clock tree"
    if re.match(r"sg13g2_s?df", cell):
        return "registers"
    return "logic"


def group_of(instance):
    match = re.match(r"(.*?)(\[\d+\])*\$_", instance)
    name = match.group(1) if match else instance
    name = re.sub(r"\.g_(\w+?)\[\d+\]", r".g_\1", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of one level")
    parser.add_argument("--clock", default="clk", help="core clock port")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    args = parser.parse_args()

    rows = read_instances(f"{args.run}/power/instances.tsv")
    density = read_activity(f"{args.run}/activity/activity.tcl")
    if args.clock not in density or density[args.clock] <= 0:
        fail(f"no activity on the clock port {args.clock}")
    clock_density = density[args.clock]

    # clock pin energy per transition, by cell, from registers whose data never moved
    quiet = collections.defaultdict(list)
    for instance, cell, internal, switching, leakage, total in rows:
        if classify(instance, cell) != "registers":
            continue
        pins = {pin: density.get(f"{instance}.{pin}") for pin in ("CLK", "D", "Q")}
        if None in pins.values():
            fail(f"{instance}: no activity on CLK, D or Q")
        scan = density.get(f"{instance}.SCD", 0.0)
        if pins["D"] == 0 and pins["Q"] == 0 and scan < 1e-3 * clock_density and pins["CLK"] > 0:
            quiet[cell].append((total - leakage) / pins["CLK"])
    energy = {cell: sum(values) / len(values) for cell, values in quiet.items()}

    classes = collections.Counter()
    units = collections.Counter()
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for instance, cell, internal, switching, leakage, total in rows:
        kind = classify(instance, cell)
        unit = instance.split(".")[0] if "." in instance else "(level)"
        units[unit] += total
        if kind != "registers":
            classes[kind] += total
            continue
        if cell not in energy:
            fail(f"no register of {cell} held still in the workload, so its clock pin share is unknown")
        clock_pin = min(energy[cell] * density[f"{instance}.CLK"], total - leakage) + leakage
        classes["register clock pins"] += clock_pin
        classes["register data"] += total - clock_pin
        entry = groups[group_of(instance)]
        entry[0] += total
        entry[1] += density[f"{instance}.CLK"] / clock_density
        entry[2] += 1

    level = sum(row[5] for row in rows)
    print(f"POWER SPLIT level {level * 1e3:.3f} mW, {len(rows)} instances")
    for cell, value in sorted(energy.items()):
        print(f"clock pin energy {cell}: {value * 1e15:.1f} fJ per transition, "
              f"{value * clock_density * 1e6:.3f} uW at the clock, from {len(quiet[cell])} registers")
    for kind in ("clock tree", "register clock pins", "register data", "logic", "macros"):
        print(f"class  {kind:22s} {classes[kind] * 1e3:8.3f} mW")
    for unit, value in units.most_common():
        print(f"unit   {unit:22s} {value * 1e3:8.3f} mW")
    ranked = sorted(groups.items(), key=lambda item: -item[1][0])
    for name, (value, clocked, count) in ranked[:args.groups]:
        print(f"group  {name:40s} {value * 1e3:7.3f} mW  {count:4d} registers, "
              f"clock pins {100.0 * clocked / count:5.1f} % of clk edges")


if __name__ == "__main__":
    main()
