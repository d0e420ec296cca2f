#!/usr/bin/env python3
"""Compares the hand-off's timing sessions with the reference sessions on the committed
constraints: worst setup and hold, overall and by capturing clock, and the number of timed
endpoints, for every mode and corner."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="folder of the reference results")
parser.add_argument("--handoff", required=True, help="folder of the hand-off's results")
parser.add_argument("--sessions", nargs="+", required=True)
parser.add_argument("--tolerance-ns", type=float, default=0.001)
parser.add_argument("--report", required=True)
args = parser.parse_args()

misses = []
lines = []


def figure(slack):
    return "no path" if slack is None else f"{slack:.6f} ns"


def results(folder, session):
    path = os.path.join(folder, f"{session}.txt")
    log = os.path.join(folder, f"{session}.log")
    if not os.path.exists(path) or "HANDOFF TIMING DONE" not in open(log).read():
        misses.append(f"{session}: no finished session in {folder}")
        return None
    for line in open(log):
        if re.match(r"\s*(Warning|Error)", line):
            misses.append(f"{session}: {log}: {line.strip()[:120]}")
    found = {}
    for line in open(path):
        words = line.split()
        if len(words) not in (3, 4):
            misses.append(f"{session}: unread line in {path}: {line.strip()}")
            continue
        slack = None if words[2] == "none" else float(words[2])
        found[(words[0], words[1])] = (slack, int(words[3]) if len(words) == 4 else None)
    return found


lines.append(f"{'session':16s} {'setup ref':>11s} {'setup':>11s} {'hold ref':>11s} {'hold':>11s}")
for session in args.sessions:
    reference = results(args.reference, session)
    handoff = results(args.handoff, session)
    if reference is None or handoff is None:
        continue
    for key in sorted(set(reference) | set(handoff)):
        check, clock = key
        if key not in handoff:
            misses.append(f"{session}: {check} of {clock} is timed in the reference only")
        elif key not in reference:
            misses.append(f"{session}: {check} of {clock} is timed in the hand-off only")
        else:
            (slack, count), (other, other_count) = reference[key], handoff[key]
            if None in (slack, other) and slack != other or None not in (slack, other) and abs(slack - other) > args.tolerance_ns:
                misses.append(f"{session}: {check} of {clock}: {figure(other)}, reference {figure(slack)}")
            if count != other_count:
                misses.append(f"{session}: {check} of {clock}: {other_count} endpoints, reference {count}")
    row = [figure(results_of.get((check, "all"), (None,))[0]).replace(" ns", "") for results_of in (reference, handoff)
           for check in ("setup", "hold")]
    lines.append(f"{session:16s} {row[0]:>11s} {row[2]:>11s} {row[1]:>11s} {row[3]:>11s}")

with open(args.report, "w") as report:
    for line in lines + [f"MISMATCH: {miss}" for miss in misses]:
        print(line)
        report.write(line + "\n")
    verdict = f"handoff-check: FAIL, {len(misses)} mismatches" if misses else "handoff-check: PASS"
    print(verdict)
    report.write(verdict + "\n")
sys.exit(1 if misses else 0)
