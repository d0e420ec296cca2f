"""Adds density fill to a merged GDS: boxes on the kit's filler datatypes, drawn in the top cell
itself, clear of every shape by the kit's fill rules and off the named macros. Layer numbers come
from the kit's layer properties and rule values from the kit's DRC rule file, both read at run
time. The output is written only when the fill passes its own checks."""

import argparse
import json
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit (.lyp)")
parser.add_argument("--rules", nargs="+", required=True, help="rule values of the kit's DRC deck (JSON); a later file overrides an earlier one")
parser.add_argument("--fill", nargs="+", action="append", required=True, metavar="LAYER WIDTH HEIGHT GAP",
                    help="a layer to fill, then for each pass the width and height of its boxes and the gap between them, in um")
parser.add_argument("--macros", nargs="*", default=[], help="cells that no fill may lie over")
parser.add_argument("--macro-margin", type=float, default=0.0, help="um of fill keep-out round each macro")
args = parser.parse_args()
started = time.time()

numbers = {}
for node in ElementTree.parse(args.layers).iter("properties"):
    name, source = node.findtext("name"), node.findtext("source") or ""
    if name and (match := re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)):
        numbers[name] = (int(match[1]), int(match[2]))

rules = {}
for path in args.rules:
    rules |= json.load(open(path))["drc_rules"]


def rule(key):
    if key not in rules:
        sys.exit(f"no rule {key} in {' '.join(args.rules)}")
    return float(rules[key])


layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.gds}")
dbu = layout.dbu
die = top.bbox()


def layer_index(name):
    if name not in numbers:
        sys.exit(f"no layer {name} in {args.layers}")
    return layout.layer(*numbers[name])


read = {}


def shapes_of(*names):
    result = db.Region()
    for name in names:
        if name not in read:
            read[name] = db.Region(top.begin_shapes_rec(layer_index(name))).merged()
        result += read[name]
    return result.merged()


def units(microns):
    return round(microns / dbu)


# The kit's fill rules: spacing from the filler to other layers, its side and gap, and the deck's
# global density limits. The datatypes of the kit's fill scripts: drawing, pin, nofill, slit.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Metal1": ["Cont.drawing", "Via1.drawing"], "Metal2": ["Via1.drawing", "Via2.drawing"],
        "Metal3": ["Via2.drawing", "Via3.drawing"], "Metal4": ["Via3.drawing", "Via4.drawing"],
        "Metal5": ["Via4.drawing", "TopVia1.drawing"], "TopMetal1": ["TopVia1.drawing", "TopVia2.drawing"],
        "TopMetal2": ["TopVia2.drawing"]}
specs = {"Activ": {
    "drawn": ["Activ.drawing", "Activ.pin", "Activ.mask"], "cuts": ["Cont.drawing"],
    "keep": [(["Activ.drawing", "Activ.pin", "Activ.mask"], "AFil_c1"), (["Cont.drawing", "GatPoly.drawing"], "AFil_c"),
             (["NWell.drawing", "nBuLay.drawing"], "AFil_d"), (["TRANS.drawing"], "AFil_e"),
             (["PWell.block"], "AFil_i"), (["Activ.nofill"], None)],
    "side": ("AFil_a1", "AFil_a"), "gap": "AFil_b", "density": ("AFil_g", "AFil_g1")}}
for metal in METALS:
    top_metal = metal.startswith("TopMetal")
    prefix = metal.replace("TopMetal", "TM") + "Fil" if top_metal else "MFil"
    specs[metal] = {
        "drawn": [f"{metal}.drawing", f"{metal}.pin"], "cuts": CUTS[metal],
        "keep": [([f"{metal}.drawing", f"{metal}.pin"], f"{prefix}_c"), (["TRANS.drawing"], f"{prefix}_d"),
                 ([f"{metal}.nofill", f"{metal}.slit", "NoMetFiller.drawing"], None)],
        "side": (f"{prefix}_a", f"{prefix}_a1") if top_metal else ("MFil_a1", "MFil_a2"),
        "gap": f"{prefix}_b" if top_metal else "MFil_b",
        "density": (f"{metal.replace('TopMetal', 'TM')}_c", f"{metal.replace('TopMetal', 'TM')}_d") if top_metal
        else ("M1_j", "M1_k") if metal == "Metal1" else ("Mn_j", "Mn_k")}

passes = {}
for entry in args.fill:
    name, values = entry[0], entry[1:]
    if name not in specs:
        sys.exit(f"no fill rules for {name}; known: {' '.join(specs)}")
    if not values or len(values) % 3:
        sys.exit(f"--fill {name} wants a width, a height and a gap for each pass")
    passes[name] = [tuple(map(float, values[at:at + 3])) for at in range(0, len(values), 3)]
    low, high = (rule(key) for key in specs[name]["side"])
    for width, height, gap in passes[name]:
        if not low <= min(width, height) <= max(width, height) <= high or gap < rule(specs[name]["gap"]):
            sys.exit(f"{name}: boxes of {width} x {height} um with gaps of {gap} um break the kit's fill rules "
                     f"(sides {low} to {high} um, gap at least {rule(specs[name]['gap'])} um)")

# macro outlines keep out all fill; every cell outline keeps out Activ fill
macros = db.Region()
for instance in top.each_inst():
    if instance.cell.name in args.macros:
        macros.insert(instance.bbox())
missing = set(args.macros) - {instance.cell.name for instance in top.each_inst()}
if missing:
    sys.exit(f"no instance of {' '.join(sorted(missing))} in {args.top}")
macro_keep = macros.sized(units(args.macro_margin))
boundaries = top.begin_shapes_rec(layer_index("prBoundary.boundary"))
boundaries.min_depth = 1
outlines = db.Region(boundaries).merged()
print(f"{time.time() - started:.0f} s: {macros.count()} macros, {outlines.count()} merged cell outlines")


def measured(name):
    """The deck's measure of a layer: drawing, filler and for Activ its mask, less slits."""
    if name == "GatPoly":
        return shapes_of("GatPoly.drawing", "GatPoly.filler")
    extra = ["Activ.mask"] if name == "Activ" else []
    region = shapes_of(f"{name}.drawing", f"{name}.filler", *extra)
    return region - shapes_of(f"{name}.slit") if f"{name}.slit" in numbers else region


die_area = die.area()
before = {name: measured(name).area() / die_area for name in ["Activ", "GatPoly", *METALS]}

faults = []
for name, steps in passes.items():
    spec = specs[name]
    filler = layer_index(f"{name}.filler")
    gap_rule = rule(spec["gap"])
    existing = shapes_of(f"{name}.filler")
    keep = macro_keep + existing.sized(units(gap_rule))
    margin = 0.0
    for names, key in spec["keep"]:
        distance = rule(key) if key else 0.0
        margin = max(margin, distance)
        keep += shapes_of(*names).sized(units(distance))
    if name == "Activ":
        keep += outlines
    # Fill stays a whole spacing inside the die, clear of what a neighbour draws at its edge.
    free = db.Region(die.enlarged(-units(margin), -units(margin))) - keep.merged()
    print(f"{name}: free area {free.area() * dbu * dbu:.0f} um2, {time.time() - started:.0f} s", flush=True)

    # boxes placed as instances in a layout of their own, then drawn flat in the top cell
    scratch = db.Layout()
    scratch.dbu = dbu
    fill_cell, target = scratch.create_cell("box"), scratch.create_cell("placed")
    box_layer = scratch.layer(*numbers[f"{name}.filler"])
    widest_gap = units(max(gap for *_, gap in steps))
    for width, height, gap in steps:
        box = db.Box(0, 0, units(width), units(height))
        fill_cell.shapes(box_layer).clear()
        fill_cell.shapes(box_layer).insert(box)
        remaining = db.Region()
        target.fill_region(free, fill_cell.cell_index(), box, db.Vector(units(width + gap), 0), db.Vector(0, units(height + gap)),
                           None, remaining, db.Vector(widest_gap, widest_gap), None)
        free = remaining
        target.flatten(False)
    added = db.Region(target.shapes(box_layer))
    # Boxes of two free areas that meet only at a corner can come too close: both go.
    added -= added.interacting(added.space_check(units(gap_rule)).polygons(1))
    top.shapes(filler).insert(added)
    read.pop(f"{name}.filler", None)
    print(f"{name}: {added.count()} boxes, {added.area() * dbu * dbu:.0f} um2, {time.time() - started:.0f} s", flush=True)

    # checks on all fill of the layer, this step's and any that was there before
    fill = existing + added
    if not fill.interacting(shapes_of(*spec["drawn"])).is_empty():
        faults.append(f"{name}: fill touches a shape of the layer")
    if not fill.interacting(shapes_of(*spec["cuts"])).is_empty():
        faults.append(f"{name}: fill touches a cut ({' '.join(spec['cuts'])})")
    for names, key in spec["keep"]:
        others = shapes_of(*names)
        if key and not others.separation_check(fill, units(rule(key))).is_empty():
            faults.append(f"{name}: fill within {rule(key)} um of {' '.join(names)}")
        if not (fill & others).is_empty():
            faults.append(f"{name}: fill over {' '.join(names)}")
    if not (fill & macro_keep).is_empty():
        faults.append(f"{name}: fill over a macro or within {args.macro_margin} um of it")
    if name == "Activ" and not (fill & outlines).is_empty():
        faults.append(f"{name}: fill over a cell")
    if not fill.space_check(units(gap_rule)).is_empty():
        faults.append(f"{name}: fill boxes closer than {gap_rule} um")
    low, high = (rule(key) for key in spec["side"])
    if not fill.width_check(units(low)).is_empty() or not fill.with_bbox_max(units(high) + 1, None, False).is_empty():
        faults.append(f"{name}: fill narrower than {low} um or wider than {high} um")
    if not fill.grid_check(5, 5).is_empty():
        faults.append(f"{name}: fill off the 5 nm grid")
    if not (fill - db.Region(die)).is_empty():
        faults.append(f"{name}: fill outside the die")

print(f"{'layer':10s} {'before':>8s} {'after':>8s}  deck's limits")
for name, ratio in before.items():
    low, high = (rule(key) for key in (specs[name]["density"] if name in specs else ("GFil_g", "GFil_g")))
    after = measured(name).area() / die_area
    limits = f"min {100 * low:.0f}%" + ("" if name == "GatPoly" else f", max {100 * high:.0f}%")
    verdict = ""
    if name in passes and not low <= after <= high:
        faults.append(f"{name}: density {100 * after:.2f}% outside the deck's limits")
        verdict = "  OUT OF LIMITS"
    elif name not in passes and after < low:
        verdict = "  below the minimum, not filled by this step"
    print(f"{name:10s} {100 * ratio:7.2f}% {100 * after:7.2f}%  {limits}{verdict}")

if faults:
    print("\n".join(f"ERROR: {fault}" for fault in faults))
    sys.exit(f"{len(faults)} faults, no GDS written")
layout.write(args.out)
print(f"wrote {args.out} in {time.time() - started:.0f} s")
