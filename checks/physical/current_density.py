#!/usr/bin/env python3
"""Current density of supply grid segments and vias against the DC limits of the technology LEF."""

import argparse
import collections
import csv
import re
import sys

BUCKET = 10000


def read_lef(path):
    layers = []
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "pitch": None, "limit": None}
        elif current is not None and words[0] == "END" and words[1:2] == [current["name"]]:
            layers.append(current)
            current = None
        elif current is not None and words[0] == "TYPE":
            current["type"] = words[1].rstrip(";")
        elif current is not None and words[0] == "PITCH":
            current["pitch"] = float(words[1].rstrip(";"))
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            if words[1] != "AVERAGE" or not re.fullmatch(r"[0-9.]+", words[2]):
                sys.exit(f"{path}: unparsed DC current density of {current['name']}: {line.strip()}")
            current["limit"] = float(words[2])
    return layers


def read_shapes(path, net):
    """Metal of the net by layer, as (x0, y0, x1, y1, grid), where grid is False for the pins of
    cells and macros, and the via cuts by cut layer."""
    rects = collections.defaultdict(list)
    cuts = collections.defaultdict(list)
    for line in open(path):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7 or words[1] not in ("R", "P", "C"):
            sys.exit(f"{path}: unparsed line: {line.strip()}")
        if words[0] != net:
            continue
        box = tuple(int(value) for value in words[3:])
        if words[1] == "C":
            cuts[words[2]].append(box)
        else:
            rects[words[2]].append(box + (words[1] == "R",))
    return rects, cuts


def bucketed(boxes):
    table = collections.defaultdict(list)
    for index, (x0, y0, x1, y1, *rest) in enumerate(boxes):
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                table[bx, by].append(index)
    return table


def cross_section(boxes, table, x, y, horizontal):
    """Width of the metal across the current at (x, y), the merged extent of every shape there,
    and whether a wire of the grid holds the point."""
    spans = []
    grid = False
    for index in table.get((x // BUCKET, y // BUCKET), ()):
        x0, y0, x1, y1, wire = boxes[index]
        if wire and x0 <= x <= x1 and y0 <= y <= y1:
            grid = True
        if horizontal and x0 <= x <= x1:
            spans.append((y0, y1))
        elif not horizontal and y0 <= y <= y1:
            spans.append((x0, x1))
    along = y if horizontal else x
    low = high = None
    for start, end in sorted(spans):
        if high is not None and start <= high:
            high = max(high, end)
        else:
            if low is not None and low <= along <= high:
                break
            low, high = start, end
    if low is None or not low <= along <= high:
        return None, grid
    return high - low, grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--net", nargs=2, action="append", metavar=("NET", "CURRENTS"), required=True)
    parser.add_argument("--fraction", type=float, required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layers = read_lef(args.lef)
    order = [layer["name"] for layer in layers]
    by_name = {layer["name"]: layer for layer in layers}
    misses = []
    lines = []

    for net, current_file in args.net:
        rects, cuts = read_shapes(args.shapes, net)
        rect_tables = {layer: bucketed(boxes) for layer, boxes in rects.items()}
        cut_tables = {layer: bucketed(boxes) for layer, boxes in cuts.items()}
        worst = {}
        in_pins = {}
        unmatched = []
        vias = []
        rows = 0

        with open(current_file) as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if header[0] != "Node0 Layer" or header[-1] != "Current":
                sys.exit(f"{current_file}: unexpected header {header}")
            for row in reader:
                if len(row) != 7:
                    sys.exit(f"{current_file}: unparsed line {row}")
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(float(value) * args.dbu) for value in (row[1], row[2], row[4], row[5]))
                current = float(row[6])
                rows += 1
                if layer0 not in by_name or layer1 not in by_name:
                    sys.exit(f"{current_file}: unknown layer in {row}")

                if layer0 == layer1:
                    horizontal = abs(x1 - x0) >= abs(y1 - y0)
                    widths = []
                    in_grid = True
                    for share in (0.25, 0.5, 0.75):
                        x = round(x0 + share * (x1 - x0))
                        y = round(y0 + share * (y1 - y0))
                        width, grid = cross_section(rects.get(layer0, []), rect_tables.get(layer0, {}), x, y, horizontal)
                        widths.append(width)
                        in_grid = in_grid and grid
                    if None in widths or min(widths) <= 0:
                        unmatched.append(row)
                        continue
                    density = 1e3 * current / (min(widths) / args.dbu)
                    place = (layer0, density, f"{row[1]} {row[2]} to {row[4]} {row[5]}, {min(widths) / args.dbu:.3f} um wide")
                    # A segment that runs into the pin of a cell or macro carries that cell's
                    # current in the library's own metal, which is reported and not judged.
                    table = worst if in_grid else in_pins
                    if layer0 not in table or density > table[layer0][1]:
                        table[layer0] = place
                    continue

                # The cut layer between two adjacent routing layers
                bottom, top = sorted((layer0, layer1), key=order.index)
                between = order[order.index(bottom) + 1:order.index(top)]
                if len(between) != 1 or by_name[between[0]]["type"] != "CUT":
                    sys.exit(f"{current_file}: via between {bottom} and {top} crosses {between}")
                cut_layer = between[0]
                bottom_x, bottom_y, top_x, top_y = (x0, y0, x1, y1) if layer0 == bottom else (x1, y1, x0, y0)
                # The solver merges nodes closer than its node pitch, min(10 um, 10 pitches), and joins
                # the vias between two merged nodes. A cut of this connection lies within one such
                # pitch of both its nodes.
                reach_bottom = min(10.0, 10 * by_name[bottom]["pitch"]) * args.dbu
                reach_top = min(10.0, 10 * by_name[top]["pitch"]) * args.dbu
                candidates = set()
                boxes = cuts.get(cut_layer, [])
                table = cut_tables.get(cut_layer, {})
                for bx in range(int((bottom_x - reach_bottom) // BUCKET), int((bottom_x + reach_bottom) // BUCKET) + 1):
                    for by in range(int((bottom_y - reach_bottom) // BUCKET), int((bottom_y + reach_bottom) // BUCKET) + 1):
                        for index in table.get((bx, by), ()):
                            cx0, cy0, cx1, cy1 = boxes[index]
                            cx, cy = (cx0 + cx1) / 2, (cy0 + cy1) / 2
                            if max(abs(cx - bottom_x), abs(cy - bottom_y)) <= reach_bottom \
                                    and max(abs(cx - top_x), abs(cy - top_y)) <= reach_top:
                                candidates.add(index)
                if not candidates:
                    unmatched.append(row)
                    continue
                vias.append((cut_layer, current, candidates, row))

        # Cuts that only one connection can hold are surely its own. A connection is credited with
        # those alone, and with one cut when it has none, so the current per cut is never under-
        # estimated.
        claims = collections.Counter()
        for cut_layer, current, candidates, row in vias:
            claims.update((cut_layer, index) for index in candidates)
        for cut_layer, current, candidates, row in vias:
            own = sum(1 for index in candidates if claims[cut_layer, index] == 1)
            density = 1e3 * current / max(1, own)
            place = (cut_layer, density, f"{row[1]} {row[2]} {row[0]} to {row[3]}, {max(1, own)} of {len(candidates)} cuts near")
            if cut_layer not in worst or density > worst[cut_layer][1]:
                worst[cut_layer] = place

        if rows == 0:
            misses.append(f"{current_file} holds no segment")
        if unmatched:
            misses.append(f"{len(unmatched)} segments of {net} match no shape of {args.shapes}, such as {unmatched[0]}")

        for layer in order:
            if layer in in_pins:
                name, density, where = in_pins[layer]
                lines.append(f"{net} {layer:10s} {density:10.4f} mA/um  in cell and macro pins, not judged, at {where}")
            if layer not in worst:
                continue
            name, density, where = worst[layer]
            limit = by_name[layer]["limit"]
            if limit is None:
                misses.append(f"{layer} carries current but has no DC limit in {args.lef}")
                continue
            unit = "mA/um" if by_name[layer]["type"] == "ROUTING" else "mA/cut"
            percent = 100.0 * density / limit
            lines.append(f"{net} {layer:10s} {density:10.4f} {unit:6s} of {limit:5.2f}, {percent:6.2f} % (limit {100 * args.fraction:.0f} %) at {where}")
            if percent >= 100 * args.fraction:
                misses.append(f"{net} {layer} at {percent:.2f} % of its DC limit, {where}")

    with open(args.report, "w") as report:
        for line in lines + [f"MISS: {miss}" for miss in misses]:
            print(line)
            report.write(line + "\n")
    if misses:
        sys.exit(f"{len(misses)} current-density limits missed")


if __name__ == "__main__":
    main()
