#!/usr/bin/env python3
"""Checks a level's abstract and timing views against its routed netlist and the flow's settings."""

import argparse
import fnmatch
import re
import sys

import lef
import netlist

EDGE_TOLERANCE = 0.001
BRACES = re.compile(r"[{}]")

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE")
parser.add_argument("--netlist", required=True)
parser.add_argument("--pin-sides", required=True, help="pattern side pairs, the first match wins")
parser.add_argument("--pin-layer-h", required=True, help="layer of pins on the west and east edges")
parser.add_argument("--pin-layer-v", required=True, help="layer of pins on the south and north edges")
parser.add_argument("--top-layer", required=True, help="highest layer that is closed over the whole block")
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--supply-shapes", type=int, default=0, help="shapes of each supply pin; 0 for any")
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

gaps = []
notes = []
report = open(args.report, "w")


def say(text):
    print(text)
    report.write(text + "\n")


# Abstract
macro = lef.read(args.lef).get(args.design)
if macro is None or macro.size is None:
    sys.exit(f"views: the abstract {args.lef} has no macro {args.design} with a size")
width, height = macro.size
ports = netlist.read(args.netlist)[args.design].ports
say(f"{args.design}: {width} x {height} um, {len(ports)} signal ports in the netlist")

sides = args.pin_sides.split()
expected_side = {}
for port in ports:
    for pattern, side in zip(sides[::2], sides[1::2]):
        if fnmatch.fnmatchcase(port, pattern):
            expected_side[port] = side
            break


def edges(box):
    _, x0, y0, x1, y1 = box
    touched = []
    if abs(x0) < EDGE_TOLERANCE:
        touched.append("west")
    if abs(x1 - width) < EDGE_TOLERANCE:
        touched.append("east")
    if abs(y0) < EDGE_TOLERANCE:
        touched.append("south")
    if abs(y1 - height) < EDGE_TOLERANCE:
        touched.append("north")
    return touched


signal_pins = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
for name in sorted(set(ports) - set(signal_pins)):
    gaps.append(f"port {name} of the netlist has no pin in the abstract")
for name in sorted(set(signal_pins) - set(ports)):
    gaps.append(f"pin {name} of the abstract is no port of the netlist")

# Inputs that the netlist leaves unread (the APB's unused byte lanes at the top) have no gate
# behind them and no timing arc.
netlist_text = open(args.netlist).read()
unread = {name for name, direction in ports.items() if direction == "input"
          and not re.search(r"\.\w+\(\s*\\?" + re.escape(name) + r"\s*\)", netlist_text)}
if unread:
    notes.append(f"inputs that nothing reads: {' '.join(sorted(unread))}")

counts = {"edge": 0, "antenna": 0}
for name, pin in sorted(signal_pins.items()):
    if name not in ports:
        continue
    direction = {"input": "INPUT", "output": "OUTPUT"}.get(ports[name], "INOUT")
    if pin.direction != direction:
        gaps.append(f"pin {name} is {pin.direction} in the abstract and {direction} in the netlist")
    side = expected_side.get(name)
    layer = args.pin_layer_h if side in ("west", "east") else args.pin_layer_v
    if not pin.shapes:
        gaps.append(f"pin {name} has no shape")
    elif not any(side in edges(box) for box in pin.shapes):
        found = sorted({edge for box in pin.shapes for edge in edges(box)}) or ["inside"]
        gaps.append(f"pin {name} is on the {'/'.join(found)} edge, not {side}")
    elif any(box[0] != layer for box in pin.shapes):
        gaps.append(f"pin {name} is on {sorted({box[0] for box in pin.shapes})}, not {layer}")
    else:
        counts["edge"] += 1
    # The chip's antenna check needs the gate area behind an input and the diffusion area behind
    # an output; a pin with an antenna diode has both.
    needed = {"INPUT": ["ANTENNAGATEAREA"], "OUTPUT": ["ANTENNADIFFAREA"]}.get(pin.direction, ["ANTENNAGATEAREA", "ANTENNADIFFAREA"])
    missing = [key for key in needed if key not in pin.antenna]
    if missing and name in unread:
        pass
    elif missing:
        gaps.append(f"pin {name} ({pin.direction.lower()}) has no {' or '.join(missing)}")
    else:
        counts["antenna"] += 1
say(f"signal pins: {len(signal_pins)}, {counts['edge']} on their edge and layer, {counts['antenna']} with antenna areas")
both = sum(1 for pin in signal_pins.values() if {"ANTENNAGATEAREA", "ANTENNADIFFAREA"} <= set(pin.antenna))
say(f"signal pins with both gate and diffusion areas: {both}")

# A level with taps has one pin for each tap of each net (NET_TAP) beside the net's own pin, which
# holds the straps' ends; a level without taps has the net's pin alone.
for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
    pins = [pin for pin in macro.pins.values() if pin.use == use]
    taps = [pin for pin in pins if pin.name != net]
    if not pins:
        gaps.append(f"no {use.lower()} pin")
    if args.supply_shapes and len(taps) != args.supply_shapes:
        gaps.append(f"{len(taps)} {use.lower()} tap pins, not {args.supply_shapes}")
    if not args.supply_shapes and len(pins) != 1:
        gaps.append(f"{len(pins)} {use.lower()} pins, not one")
    for pin in pins:
        layers = sorted({box[0] for box in pin.shapes})
        say(f"supply pin {pin.name} ({use.lower()}): {len(pin.shapes)} shapes on {', '.join(layers) or 'no layer'}")
        if layers != [args.supply_layer]:
            gaps.append(f"supply pin {pin.name} is on {layers}, not {args.supply_layer}")

routing = lef.layer_order(args.tech_lef)
closed = routing[:routing.index(args.top_layer) + 1]
by_layer = {}
for layer, x0, y0, x1, y1 in macro.obstructions:
    by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
for layer in routing:
    boxes = by_layer.get(layer, [])
    whole = any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in boxes)
    state = "closed" if whole else f"{len(boxes)} obstructions" if boxes else "open"
    say(f"obstruction {layer}: {state}")
    if layer in closed and not whole:
        gaps.append(f"{layer} is not closed over the whole block")
    if layer not in closed and boxes and layer != args.supply_layer:
        gaps.append(f"{layer} has obstructions above the closed layers")

# Timing views
lef_pins = {name: pin.direction.lower() for name, pin in signal_pins.items()}
for entry in args.liberty:
    corner, path = entry.split("=", 1)
    text = open(path).read()
    cells = re.findall(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    if cells != [args.design]:
        gaps.append(f"{corner}: the timing view holds cells {cells}, not {args.design} alone")
        continue
    pins = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        start = end = match.end()
        depth = 1
        for brace in BRACES.finditer(text, start):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                end = brace.start()
                break
        body = text[start:end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        arcs = re.findall(r"\btiming_type\s*:\s*(\w+)", body)
        related = re.findall(r"\brelated_pin\s*:\s*\"?([^\";]+)\"?", body)
        pins[match.group(1)] = (direction.group(1) if direction else None, arcs, related)
    for name in sorted(set(lef_pins) - set(pins)):
        gaps.append(f"{corner}: pin {name} of the abstract is not in the timing view")
    for name in sorted(set(pins) - set(lef_pins)):
        gaps.append(f"{corner}: pin {name} of the timing view is not in the abstract")
    checked = delayed = 0
    no_hold = []
    for name, (direction, arcs, related) in sorted(pins.items()):
        if name not in lef_pins:
            continue
        if direction != lef_pins[name]:
            gaps.append(f"{corner}: pin {name} is {direction} in the timing view, {lef_pins[name]} in the abstract")
        if name in args.clocks:
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in arcs:
                    gaps.append(f"{corner}: clock pin {name} has no {kind} (insertion delay)")
            continue
        if direction == "input" and name in unread:
            continue
        if direction == "input":
            if not any(arc.startswith(("setup_", "recovery_")) for arc in arcs):
                gaps.append(f"{corner}: input {name} has no setup or recovery check")
            else:
                checked += 1
            if not any(arc.startswith(("hold_", "removal_")) for arc in arcs):
                no_hold.append(name)
        elif direction == "output":
            if not any(arc in ("rising_edge", "falling_edge", "combinational") for arc in arcs):
                gaps.append(f"{corner}: output {name} has no arc from a clock or input")
            else:
                delayed += 1
    say(f"{corner}: {len(pins)} pins, {checked} inputs with a setup check, {delayed} outputs with a delay arc")
    if no_hold:
        notes.append(f"{corner}: inputs without a hold check: {' '.join(no_hold)}")

for note in notes:
    say(f"note: {note}")
for gap in gaps:
    say(f"GAP: {gap}")
say(f"views: FAIL, {len(gaps)} gaps" if gaps else "views: PASS")
report.close()
sys.exit(1 if gaps else 0)
