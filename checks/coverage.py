#!/usr/bin/env python3
"""Line and branch coverage of the RTL from a merged Verilator coverage file."""

# We count what Verilator's --coverage-line instruments, per source point and with the
# instances of a module taken together (a point is hit when any instance hits it). A line is a
# source line inside the span of a procedural block or of one arm of an if or case; it is hit
# when every such span that holds it was entered. A branch is one arm: the taken and the not
# taken side of every if (Verilator adds the missing else), every case item including default,
# and both results of every ?: that Verilator keeps after its own constant folding. Continuous
# assignments without ?: have no points, and code that parameters switch off has none either.

import argparse
import json
import re
import sys
from collections import defaultdict

ARMS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}
KINDS = ARMS | {"block"}


def error(message):
    print(f"COVERAGE ERROR: {message}")
    sys.exit(2)


def read_points(path, sources):
    points = defaultdict(int)
    spans = {}
    with open(path, encoding="latin-1") as stream:
        first = stream.readline()
        if not first.startswith("# SystemC::Coverage"):
            error(f"{path} is not a coverage file")
        for number, line in enumerate(stream, 2):
            match = re.fullmatch(r"C '(.*)' (\d+)\n?", line)
            if not match:
                error(f"{path}:{number}: line not understood")
            try:
                fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            except ValueError:
                error(f"{path}:{number}: point not understood")
            if fields.get("f") not in sources:
                continue
            kind = fields.get("o", "")
            if kind not in KINDS or fields.get("t") not in ("line", "branch"):
                error(f"{path}:{number}: unknown point '{fields.get('t')}/{kind}' in {fields['f']}")
            key = (fields["f"], int(fields["l"]), int(fields.get("n", 0)), kind)
            points[key] += int(match.group(2))
            spans[key] = fields.get("S", "")
    return points, spans


def span_lines(span):
    for part in filter(None, span.split(",")):
        low, _, high = part.partition("-")
        yield from range(int(low), int(high or low) + 1)


def read_exclusions(path):
    exclusions = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = [part.strip() for part in line.split("|")]
            if len(parts) != 3 or not all(parts):
                error(f"{path}:{number}: an exclusion is 'file | text on the line | reason'")
            exclusions.append({"file": parts[0], "text": parts[1], "reason": parts[2], "used": 0})
    return exclusions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("coverage")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--exclude", required=True)
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--uncovered", required=True)
    args = parser.parse_args()

    sources = [name for name in json.load(open(args.design))["files"] if name.startswith("rtl/")]
    text = {name: open(name).read().splitlines() for name in sources}
    points, spans = read_points(args.coverage, set(sources))
    exclusions = read_exclusions(args.exclude)

    def excluded(name, line):
        for item in exclusions:
            if item["file"] == name and item["text"] in text[name][line - 1]:
                item["used"] += 1
                return True
        return False

    # lines and arms per file
    lines = defaultdict(dict)
    arms = defaultdict(dict)
    for key, count in points.items():
        name, line, column, kind = key
        if kind in ARMS and not excluded(name, line):
            arms[name][(line, column, kind)] = count
        if kind.startswith("cond"):
            continue
        for covered in span_lines(spans[key]):
            if excluded(name, covered):
                continue
            lines[name][covered] = min(lines[name].get(covered, count), count)

    for item in exclusions:
        if not item["used"]:
            error(f"exclusion '{item['text']}' in {item['file']} matches nothing")

    def percent(hit, total):
        return 100.0 * hit / total if total else 100.0

    print(f"{'file':26s} {'lines':>15s} {'branches':>15s}")
    totals = [0, 0, 0, 0]
    missed = []
    for name in sources:
        line_total, arm_total = len(lines[name]), len(arms[name])
        if not line_total and not arm_total:
            if re.search(r"\b(always\w*|initial|function)\b", "\n".join(text[name])):
                error(f"{name} has procedures but no coverage points")
            print(f"{name:26s} {'no procedures or branches':>31s}")
            continue
        line_hit = sum(1 for count in lines[name].values() if count)
        arm_hit = sum(1 for count in arms[name].values() if count)
        totals = [totals[0] + line_hit, totals[1] + line_total, totals[2] + arm_hit, totals[3] + arm_total]
        print(f"{name:26s} {line_hit:4d}/{line_total:4d} {percent(line_hit, line_total):5.1f}% "
              f"{arm_hit:4d}/{arm_total:4d} {percent(arm_hit, arm_total):5.1f}%")
        for line, count in sorted(lines[name].items()):
            if not count:
                missed.append(f"{name}:{line}: line: {text[name][line - 1].strip()}")
        for (line, column, kind), count in sorted(arms[name].items()):
            if not count:
                missed.append(f"{name}:{line}:{column}: {kind}: {text[name][line - 1].strip()}")

    line_percent = percent(totals[0], totals[1])
    arm_percent = percent(totals[2], totals[3])
    print(f"{'total':26s} {totals[0]:4d}/{totals[1]:4d} {line_percent:5.1f}% "
          f"{totals[2]:4d}/{totals[3]:4d} {arm_percent:5.1f}%")
    for item in exclusions:
        print(f"excluded: {item['file']}: '{item['text']}' ({item['used']} items): {item['reason']}")
    with open(args.uncovered, "w") as stream:
        stream.writelines(entry + "\n" for entry in missed)
    print(f"{len(missed)} lines and branches not reached, listed in {args.uncovered}")

    if not totals[1] or not totals[3]:
        error("no lines or branches were counted")
    if line_percent < args.minimum or arm_percent < args.minimum:
        print(f"COVERAGE FAIL: lines {line_percent:.1f}%, branches {arm_percent:.1f}%, "
              f"below {args.minimum:g}%")
        sys.exit(1)
    print(f"COVERAGE PASS: lines {line_percent:.1f}%, branches {arm_percent:.1f}%, "
          f"at least {args.minimum:g}% each")


if __name__ == "__main__":
    main()
