"""A copy of the routed top's GDS that the strict antenna check must reject: no antenna diodes, in
the slices or in the top, and one west input of a slice cut from the top's route and joined by a
Metal3 bar and a via stack to a long TopMetal2 wire in the margin."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--diode", required=True, help="the antenna diode cell")
parser.add_argument("--out", required=True)
parser.add_argument("--slice-instance", required=True, help="slice whose input gets the wire, such as u_slice0")
parser.add_argument("--slice-lef", required=True, help="the slice's abstract, for its inputs and their gate areas")
parser.add_argument("--wire-length", type=float, default=150.0, help="TopMetal2 wire in the margin (um)")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
diode = layout.cell(args.diode)
if top is None or diode is None:
    sys.exit(f"ERROR: no cell {args.top if top is None else args.diode} in {args.gds}")

# diodes out
removed = {}
for parent_index in list(diode.each_parent_cell()):
    parent = layout.cell(parent_index)
    instances = [instance for instance in parent.each_inst() if instance.cell_index == diode.cell_index()]
    for instance in instances:
        instance.delete()
    removed[parent.name] = len(instances)
if not removed:
    sys.exit(f"ERROR: no {args.diode} in {args.gds}, so the copy would equal it")
for name, count in sorted(removed.items()):
    print(f"removed {count} {args.diode} from {name}")
layout.delete_cell(diode.cell_index())

# Layers (GDS layer, datatype) and the spacing kept to other shapes (um)
LAYERS = {
    "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0),
    "TopVia1": (125, 0), "TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0),
}
SPACING = {"Metal3": 0.25, "Via3": 0.3, "Metal4": 0.3, "Via4": 0.3, "Metal5": 0.3, "TopVia1": 0.6, "TopMetal1": 1.7,
           "TopVia2": 1.1, "TopMetal2": 2.1}
PIN = (30, 2)
LABEL = (30, 25)
dbu = layout.dbu


def layer_index(name):
    return layout.layer(*LAYERS[name])


def box(x, y, half_width, half_height=None):
    half_height = half_width if half_height is None else half_height
    return db.Box(round((x - half_width) / dbu), round((y - half_height) / dbu),
                  round((x + half_width) / dbu), round((y + half_height) / dbu))


# the slice's input pins on Metal3 and the gate area behind each
inputs = {}
with open(args.slice_lef) as handle:
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", handle.read(), re.M | re.S):
        if re.search(r"DIRECTION INPUT", body) and re.search(r"LAYER Metal3 ;", body):
            gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA ([0-9.]+)", body)]
            inputs[name] = sum(gate) if gate else None
if not inputs:
    sys.exit(f"ERROR: no input pins on Metal3 in {args.slice_lef}")

slice_instance = None
for instance in top.each_inst():
    if instance.property(1) == args.slice_instance:
        slice_instance = instance
if slice_instance is None:
    sys.exit(f"ERROR: no instance {args.slice_instance} in {args.top}")
slice_cell = slice_instance.cell
place = slice_instance.trans
slice_box = slice_instance.bbox()

pin_shapes = db.Region(slice_cell.shapes(layout.layer(*PIN)))
pins = []
for shape in slice_cell.shapes(layout.layer(*LABEL)).each(db.Shapes.STexts):
    name = shape.text.string
    if name not in inputs:
        continue
    point = shape.text.trans.disp
    hits = [polygon.bbox() for polygon in pin_shapes.each() if polygon.bbox().contains(db.Point(point.x, point.y))]
    # west edge only, where the top's margin leaves room for the wire
    if hits and hits[0].left == 0:
        pins.append((name, hits[0].transformed(place)))
pins.sort(key=lambda pin: (pin[1].bottom, pin[0]))
if not pins:
    sys.exit(f"ERROR: no labelled input pins on the west edge of {args.slice_instance}")


def shapes_of(instance, layer):
    return db.Region(instance.cell.begin_shapes_rec(layer)).transformed(instance.trans)


def clear_of_others(layer_name, boxes, leave_out):
    layer = layer_index(layer_name)
    added = db.Region()
    for item in boxes:
        added.insert(item)
    grown = added.sized(round(SPACING[layer_name] / dbu))
    others = db.Region(top.begin_shapes_rec_touching(layer, grown.bbox())) - leave_out.get(layer, db.Region())
    return (others & grown).is_empty()


def attempt(name, pin):
    metal3 = layer_index("Metal3")
    # the top's own wires and vias on Metal3 that reach the pin
    wires = [shape for shape in top.shapes(metal3).each_touching(pin)]
    vias = [instance for instance in top.each_touching_inst(pin)
            if instance.cell.name.startswith("VIA") and not shapes_of(instance, metal3).interacting(db.Region(pin)).is_empty()]
    others = [instance for instance in top.each_touching_inst(pin)
              if instance.cell_index != slice_cell.cell_index() and not instance.cell.name.startswith("VIA")]
    if not wires and not vias or others:
        return None
    leave_out = {layer: db.Region() for layer in [layout.layer(*value) for value in LAYERS.values()]}
    for shape in wires:
        leave_out[metal3].insert(shape.polygon)
    for instance in vias:
        for layer in leave_out:
            leave_out[layer] += shapes_of(instance, layer)

    # After the cut, no wire of the top may still reach the pin's own Metal3 in the slice.
    slice_metal3 = db.Region(slice_cell.begin_shapes_rec_touching(metal3, place.inverted() * pin.enlarged(50000, 5000)))
    pin_metal3 = slice_metal3.transformed(place).merged().interacting(db.Region(pin))
    top_metal3 = db.Region(top.begin_shapes_rec_touching(metal3, pin_metal3.bbox())) - leave_out[metal3]
    top_metal3 -= slice_metal3.transformed(place)
    if not top_metal3.interacting(pin_metal3).is_empty():
        return None

    # A Metal3 bar along the pin to a via stack, and from the stack a TopMetal2 wire west into the
    # margin and north or south along it. The stack goes where the upper layers leave room.
    y = (pin.bottom + pin.top) / 2 * dbu
    pin_x = (pin.left + pin.right) / 2 * dbu
    margin_x = slice_box.left * dbu - 25.0
    metal3_leave_out = {metal3: leave_out[metal3] + pin_metal3}
    for step in sorted(range(-30, 61), key=abs):
        x = pin_x + 0.48 * step
        bar = [db.Box(round(min(x - 0.2, pin_x) / dbu), pin.bottom, round(max(x + 0.2, pin_x) / dbu), pin.top),
               box(x, y, 0.2)]
        stack = {"Via3": [box(x, y, 0.095)], "Metal4": [box(x, y, 0.2)], "Via4": [box(x, y, 0.095)],
                 "Metal5": [box(x, y, 0.35)], "TopVia1": [box(x, y, 0.21)], "TopMetal1": [box(x, y, 1.0)],
                 "TopVia2": [box(x, y, 0.45)]}
        if not all(clear_of_others(layer_name, boxes, leave_out) for layer_name, boxes in stack.items()):
            continue
        if not clear_of_others("Metal3", bar, metal3_leave_out):
            continue
        for direction in (1, -1):
            end_y = y + direction * args.wire_length
            wire = [box(x, y, 1.25),
                    db.Box(round(margin_x / dbu) - 1000, round(y / dbu) - 1000, round(x / dbu), round(y / dbu) + 1000),
                    db.Box(round(margin_x / dbu) - 1000, round(min(y, end_y) / dbu) - 1000,
                           round(margin_x / dbu) + 1000, round(max(y, end_y) / dbu) + 1000)]
            if clear_of_others("TopMetal2", wire, leave_out):
                return wires, vias, dict(stack, Metal3=bar, TopMetal2=wire)
    return None


for name, pin in pins:
    result = attempt(name, pin)
    if result:
        break
else:
    sys.exit(f"ERROR: no west input of {args.slice_instance} has room for the wire")
wires, vias, shapes = result
for shape in wires:
    shape.delete()
for instance in vias:
    instance.delete()
for layer_name, boxes in shapes.items():
    for item in boxes:
        top.shapes(layer_index(layer_name)).insert(item)

wire_area = db.Region([*shapes["TopMetal2"]]).merged().area() * dbu * dbu
gate = inputs[name]
print(f"cut {args.slice_instance} {name} from the top's route: {len(wires)} Metal3 wires and {len(vias)} vias out")
stack_x = (shapes["Via3"][0].left + shapes["Via3"][0].right) / 2 * dbu
stack_y = (shapes["Via3"][0].bottom + shapes["Via3"][0].top) / 2 * dbu
print(f"added a Metal3 bar to a via stack at {stack_x:.2f}, {stack_y:.2f} and {wire_area:.1f} um2 of TopMetal2"
      + (f", {wire_area / gate:.0f} times the slice's gate area of {gate} um2 behind the pin" if gate else ""))
layout.write(args.out)
