#!/usr/bin/env python3
"""Copies of an abstract and a timing view with faults that the view check must find: a signal
input without its antenna areas, a pin moved off the edge, Metal1 opened, and a clock pin without
its insertion delay."""

import os
import re
import sys

lef, liberty, folder, clock = sys.argv[1:5]

text = open(lef).read()
pins = re.findall(r"\n  PIN (\S+)\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n((?:    ANTENNA[^\n]*\n)+)", text)
if len(pins) < 2:
    sys.exit(f"{lef} has fewer than two signal inputs with antenna areas")
name, antenna = pins[0]
text = text.replace(f"\n  PIN {name}\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n{antenna}",
                    f"\n  PIN {name}\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n", 1)
moved = pins[1][0]
start = text.index(f"\n  PIN {moved}\n")
end = text.index(f"\n  END {moved}\n", start)
block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
               lambda match: "RECT " + " ".join(f"{float(value) + 5.0:.3f}" for value in match.groups()) + " ;",
               text[start:end])
text = text[:start] + block + text[end:]
text, count = re.subn(r"(\n\s*LAYER Metal1 ;\n\s*RECT\s+)0 0 ", r"\g<1>0 20 ", text.split("\n  OBS\n")[0] + "\n  OBS\n" + text.split("\n  OBS\n")[1], count=1)
if count != 1:
    sys.exit(f"{lef} has no Metal1 obstruction from the origin")
open(os.path.join(folder, os.path.basename(lef)), "w").write(text)

text = open(liberty).read()
start = text.index(f'pin("{clock}")')
text, count = re.subn(r"timing_type : max_clock_tree_path;", "timing_type : min_clock_tree_path;", text[start:], count=1)
if count != 1:
    sys.exit(f"{liberty} has no max_clock_tree_path on {clock}")
text = open(liberty).read()[:start] + text
open(os.path.join(folder, os.path.basename(liberty)), "w").write(text)
print(f"{name} without antenna areas, {moved} off the edge, Metal1 opened, {clock} without max_clock_tree_path")
