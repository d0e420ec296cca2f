"""Antenna report of the strict deck's run: worst ratio of each metal and via layer against its
limit, and every violation. Exits 1 on a violation, and on anything it cannot read."""

import argparse
import datetime
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lyrdb", required=True, help="the deck's report database")
parser.add_argument("--ratios", required=True, help="the deck's worst ratio of each layer")
parser.add_argument("--log", required=True, help="KLayout's output of the run")
parser.add_argument("--gds", required=True, help="the layout that was checked, for instance names")
parser.add_argument("--source", help="where that layout was copied from")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# the cumulative rule of each layer, without and with a diode
RULES = {name: (f"Ant.b_{name}", f"Ant.e_{name}") for name in METALS}
RULES.update({name: (f"Ant.d_{name}", f"Ant.f_{name}") for name in VIAS})
SINGLE_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

faults = []
lines = []


def fault(message):
    faults.append(message)
    lines.append(f"ERROR: {message}")


# KLayout's own messages
try:
    with open(args.log, errors="replace") as handle:
        log = handle.read()
except OSError as error:
    log = ""
    fault(f"no log of the run: {error}")
for line in log.splitlines():
    if re.search(r"\bERROR\b|\bError\b|Exception|\bin line \d+", line):
        fault(f"run log: {line.strip()}")

# worst ratio of each layer
worst = {}
gate_shapes = None
complete = False
try:
    with open(args.ratios) as handle:
        ratio_lines = handle.read().splitlines()
except OSError as error:
    ratio_lines = []
    fault(f"no ratio file, so the deck did not finish: {error}")
number = r"[-+0-9.eE]+"
for line in ratio_lines:
    match = re.fullmatch(rf"ratio (\S+) (\S+) ({number}) ({number}) ({number}|-) ({number}|-)", line)
    if match:
        name, key, value, limit, x, y = match.groups()
        where = None if x == "-" else (float(x), float(y))
        worst[name] = (key, float(value), float(limit), where)
    elif re.fullmatch(r"gate_shapes \d+", line):
        gate_shapes = int(line.split()[1])
    elif re.fullmatch(rf"elapsed_s {number}", line):
        pass
    elif line == "complete":
        complete = True
    else:
        fault(f"unparsed line in {args.ratios}: '{line}'")
if ratio_lines and not complete:
    fault(f"{args.ratios} does not end with 'complete'")
if gate_shapes == 0:
    fault("the deck found no gate shapes")
for name in METALS + VIAS:
    if ratio_lines and name not in worst:
        fault(f"no worst ratio of {name} in {args.ratios}")


# violations in the report database
def parse_point_list(text):
    return [(float(x), float(y)) for x, y in re.findall(rf"({number}),({number})", text)]


def centre_of(values):
    for value in values:
        kind, _, text = value.partition(": ")
        if kind in ("polygon", "box", "edge-pair", "edge", "path"):
            points = parse_point_list(text)
            if points:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return None


categories = {}
cells = {}
violations = []
try:
    root = ElementTree.parse(args.lyrdb).getroot()
except (OSError, ElementTree.ParseError) as error:
    root = None
    fault(f"cannot read {args.lyrdb}: {error}")
if root is not None:
    top_cell = root.findtext("top-cell")
    for category in root.iter("categories"):
        for entry in category.findall("category"):
            categories[entry.findtext("name")] = 0
    # Each cell's placements in its parents, so that a marker inside the slice is located in the top.
    for cell in root.findall("./cells/cell"):
        references = []
        for reference in cell.findall("./references/ref-list/ref") + cell.findall("./references/ref"):
            parent = reference.findtext("parent")
            trans = reference.findtext("trans") or ""
            references.append((parent, trans))
        cells[cell.findtext("name")] = references
    for item in root.findall("./items/item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [value.text or "" for value in item.findall("./values/value")]
        if category not in categories:
            fault(f"marker of unknown category '{category}'")
            continue
        categories[category] += 1
        violations.append((category, cell, centre_of(values), values))
    expected = [rule for pair in RULES.values() for rule in pair] + SINGLE_RULES
    for rule in expected:
        if rule not in categories:
            fault(f"rule {rule} is not in {args.lyrdb}, so the deck did not run it")
    for rule in categories:
        if rule not in expected:
            fault(f"rule {rule} of {args.lyrdb} is not known to this report")


def offsets(cell):
    """Offsets of a cell's origin in the top, through its placements (translations only)."""
    if cell == top_cell or not cell:
        return [(0.0, 0.0)]
    found = []
    for parent, trans in cells.get(cell, []):
        match = re.fullmatch(rf"r0 \*1 ({number}),({number})|r0 ({number}),({number})", trans.strip())
        if not match:
            fault(f"placement '{trans}' of {cell} in {parent} is not a plain shift")
            continue
        x, y = [float(value) for value in match.groups() if value is not None]
        found += [(x + px, y + py) for px, py in offsets(parent)]
    return found


# Instance at a place, by the names that the layout keeps as instance properties
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fault(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top) if layout.cells() else None
if top is None:
    fault(f"no cell {args.top} in {args.gds}")


GATE_POLY = layout.find_layer(5, 0)


def has_gate_at(instance, point):
    local = instance.trans.inverted() * point
    return GATE_POLY is not None and not instance.cell.begin_shapes_rec_touching(GATE_POLY, db.Box(local, local)).at_end()


def instance_at(x, y):
    if top is None:
        return "?"
    point = db.Point(round(x / layout.dbu), round(y / layout.dbu))
    cell, path = top, []
    while True:
        probe = db.Box(point, point)
        found = [instance for instance in cell.each_touching_inst(probe)
                 if instance.bbox().contains(point) and not instance.cell.name.startswith("VIA")]
        if not found:
            break
        # Cell outlines overlap their neighbours' (fill, wells), so the one with a gate there wins.
        found.sort(key=lambda instance: not has_gate_at(instance, point))
        instance = found[0]
        name = instance.property(1) or instance.cell.name
        path.append(f"{name} ({instance.cell.name})" if instance.cell.child_cells() == 0 else str(name))
        point = instance.trans.inverted() * point
        cell = instance.cell
        if cell.child_cells() == 0:
            break
    return "/".join(path) if path else "no instance"


# report
total = len(violations)
try:
    written = datetime.datetime.fromtimestamp(os.path.getmtime(args.gds), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
except OSError:
    written = "?"
lines[0:0] = [
    f"Antenna ratios of {args.source or args.gds} ({args.top}, written {written}), strict deck:",
    "a diode or driver counts only from the layer that joins it to the gate",
    f"gate shapes: {gate_shapes}",
    "",
    f"{'layer':<10} {'rule':<14} {'worst ratio':>12} {'limit':>7} {'of limit':>9} {'violations':>10}  worst at x, y (um), instance",
]
for name in METALS + VIAS:
    if name not in worst:
        continue
    key, value, limit, where = worst[name]
    rule = RULES[name][0]
    count = categories.get(rule, 0) + categories.get(RULES[name][1], 0)
    place = f"{where[0]:.2f}, {where[1]:.2f} {instance_at(*where)}" if where and value > 0 else "-"
    lines.append(f"{name:<10} {rule:<14} {value:12.2f} {limit:7.0f} {100 * value / limit:8.1f}% {count:10d}  {place}")
for rule in SINGLE_RULES:
    if rule in categories:
        lines.append(f"{'':<10} {rule:<14} {'':>12} {'':>7} {'':>9} {categories[rule]:10d}")
lines.append("")
if violations:
    lines.append(f"Violations: {total}")
    for category, cell, centre, values in sorted(violations, key=lambda v: (v[0], v[1], v[2] or (0, 0))):
        if centre is None:
            fault(f"marker of {category} in {cell} without a shape: {values}")
            continue
        places = [(centre[0] + x, centre[1] + y) for x, y in offsets(cell)]
        # the rule's own ratio, from the properties that the marker carries
        properties = dict(re.findall(rf"^\[#(\w+)\] float: ({number})$", "\n".join(values), re.M))
        layer = next((name for name, pair in RULES.items() if category in pair), None)
        key = worst[layer][0] if layer in worst else None
        ratio = f" ratio {float(properties[key]):.2f}" if key in properties else ""
        for x, y in places:
            lines.append(f"  {category:<16} at {x:.2f}, {y:.2f} {instance_at(x, y)}{ratio}")
else:
    lines.append("Violations: none")

lines.append("")
if faults:
    lines.append(f"antenna: FAIL ({len(faults)} faults that stop the check)")
elif total:
    lines.append(f"antenna: FAIL ({total} violations)")
else:
    lines.append("antenna: PASS")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults or total else 0)
