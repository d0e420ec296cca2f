#!/usr/bin/env python3
"""Copy a layout netlist for gate-level simulation, without the cells that have no output."""

import argparse
import re
import sys
from collections import Counter

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def model_modules(paths):
    """Every module of the model files, with whether it has an output."""
    modules = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for match in MODULE.finditer(text):
            modules[match.group(1)] = re.search(r"\boutput\b", match.group(3)) is not None
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--known", nargs="*", default=[], help="modules that another netlist defines")
    args = parser.parse_args()

    models = model_modules(args.models)
    if not models:
        sys.exit("netlist.py: no module found in the model files")
    text = open(args.netlist).read()
    defined = re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M)
    if not defined:
        sys.exit(f"netlist.py: no module in {args.netlist}")

    masters = Counter(m.group(1) for m in INSTANCE.finditer(text) if m.group(1) not in KEYWORDS)
    missing = [m for m in masters if m not in models and m not in args.known and m not in defined]
    if missing:
        sys.exit(f"netlist.py: no model for {', '.join(sorted(missing))} in {args.netlist}")

    # Fill, decap and antenna cells drive nothing, so they are left out of the copy.
    inert = sorted(m for m in masters if m in models and not models[m])
    dropped = Counter()
    for master in inert:
        pattern = re.compile(r"^[ \t]*" + re.escape(master) + r"\s+(\\\S+|[A-Za-z_][\w$]*)\s*\([^;]*\);[ \t]*\n", re.M)
        text, count = pattern.subn("", text)
        dropped[master] = count
        if count != masters[master]:
            sys.exit(f"netlist.py: removed {count} of {masters[master]} {master} instances")

    with open(args.out, "w") as out:
        out.write(f"// {args.netlist} for simulation, by tb/gate/netlist.py, without cells that drive nothing\n")
        out.write(text)

    kept = sum(masters.values()) - sum(dropped.values())
    print(f"{args.netlist}: module {' '.join(defined)}, {kept} instances kept, "
          f"{sum(dropped.values())} dropped ({', '.join(f'{m} {n}' for m, n in sorted(dropped.items()))})")


if __name__ == "__main__":
    main()
