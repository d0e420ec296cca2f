#!/usr/bin/env python3
"""A copy of the constraints for another speed grade in which one core-period bound was missed: the
grade file says the new period, and the top's func mode still bounds the TAP-to-core crossing by
the committed period as a literal. The slice's clocks for its SDF are copied beside them, so that
they read the copied grade. The copied sign-off configuration of the slice gives the south-edge
inputs a budget other than the grade's share, and the slice's capture mode gives its south-edge
outputs a literal delay other than the share."""

import argparse
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path

BOUND = "set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_occ_s0]\n"
CAPTURE_OUTPUTS = "set_output_delay {*}$outside -max $south_output_share $south_outputs\n"
HEADER = "# Bad input of make check-period-case, written by tests/cases/period_stale_bound.py: {}\n"
SOUTH_NAMES = ["cfg_*", "st_*", "ev_*", "bist_*"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True, type=Path, help="folder of the copied tree")
parser.add_argument("--grade", required=True, help="period of the copy's grade, ns")
parser.add_argument("--stale", required=True, help="period left in the one bound, ns")
parser.add_argument("--input-share", required=True, type=float,
                    help="the sign-off configuration's budget for the south-edge inputs, ns")
parser.add_argument("--output-delay", required=True, type=float,
                    help="the slice's capture delay of the south-edge outputs, ns")
args = parser.parse_args()
GRADE = args.grade
STALE = args.stale
if float(GRADE) == float(STALE):
    sys.exit("period_stale_bound.py: the copy's grade equals the stale period")

shutil.rmtree(args.out, ignore_errors=True)
shutil.copytree("constraints", args.out / "constraints")
(args.out / "tb" / "gate").mkdir(parents=True)
shutil.copy("tb/gate/slice_clocks.tcl", args.out / "tb" / "gate")

grade = args.out / "constraints" / "speed_grade.tcl"
text = grade.read_text()
lines = [line for line in text.splitlines(keepends=True) if line.startswith("set core_period ")]
if len(lines) != 1:
    sys.exit(f"period_stale_bound.py: constraints/speed_grade.tcl sets core_period {len(lines)} times")
grade.write_text(HEADER.format(f"core period {GRADE} ns") + text.replace(lines[0], f"set core_period {GRADE}\n"))

func = args.out / "constraints" / "hsw_top" / "func.sdc"
text = func.read_text()
if text.count(BOUND) != 1:
    sys.exit("period_stale_bound.py: constraints/hsw_top/func.sdc has no single bound from tck to clk_occ_s0")
func.write_text(HEADER.format(f"the bound from tck to clk_occ_s0 left at {STALE} ns")
                + text.replace(BOUND, BOUND.replace("$core_period", STALE)))

# sign-off budget of the south-edge inputs
shares = re.findall(r"^set south_input_share +([0-9.]*[0-9]) *$", grade.read_text(), re.MULTILINE)
if len(shares) != 1 or float(shares[0]) == args.input_share:
    sys.exit(f"period_stale_bound.py: the grade's south input share {shares} is not one value other than "
             f"{args.input_share:g}")
text = Path("signoff/hsw_slice.toml").read_text()
entries = [entry for entry in text.split("[[") if f"name = {json.dumps(SOUTH_NAMES)}\n" in entry]
budgets = re.findall(r"^input_ns = \[.*\]$", entries[0], re.MULTILINE) if len(entries) == 1 else []
if len(budgets) != 1:
    sys.exit("period_stale_bound.py: signoff/hsw_slice.toml has no single south-edge entry with input_ns")
budget = re.sub(r", *[0-9.]+\]$", f", {args.input_share:g}]", budgets[0])
(args.out / "signoff").mkdir()
signoff = args.out / "signoff" / "hsw_slice.toml"
signoff.write_text(HEADER.format(f"the south-edge inputs' budget set to {args.input_share:g} ns")
                   + text.replace(entries[0], entries[0].replace(budgets[0], budget)))
copied = [port for port in tomllib.loads(signoff.read_text())["timing"]["port"] if port.get("name") == SOUTH_NAMES]
if len(copied) != 1 or copied[0].get("input_ns", [])[1:] != [args.input_share]:
    sys.exit("period_stale_bound.py: the copied sign-off configuration does not hold the new budget")

# capture delay of the slice's south-edge outputs
shares = re.findall(r"^set south_output_share +([0-9.]*[0-9]) *$", grade.read_text(), re.MULTILINE)
if len(shares) != 1 or float(shares[0]) == args.output_delay:
    sys.exit(f"period_stale_bound.py: the grade's south output share {shares} is not one value other than "
             f"{args.output_delay:g}")
capture = args.out / "constraints" / "hsw_slice" / "capture.sdc"
text = capture.read_text()
if text.count(CAPTURE_OUTPUTS) != 1:
    sys.exit("period_stale_bound.py: constraints/hsw_slice/capture.sdc has no single south-edge output delay")
capture.write_text(HEADER.format(f"the south-edge outputs' delay set to {args.output_delay:g} ns")
                   + text.replace(CAPTURE_OUTPUTS, CAPTURE_OUTPUTS.replace("$south_output_share",
                                                                           f"{args.output_delay:g}")))

print(f"grade {GRADE} ns, hsw_top func: set_max_delay {STALE} -from tck -to clk_occ_s0, "
      f"sign-off south-edge inputs {args.input_share:g} ns, hsw_slice capture south-edge outputs "
      f"{args.output_delay:g} ns")
