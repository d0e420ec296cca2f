#!/usr/bin/env python3
"""A copy of the constraints for another speed grade in which one core-period bound was missed: the
grade file says the new period, and the top's func mode still bounds the TAP-to-core crossing by
the committed period as a literal. The slice's clocks for its SDF are copied beside them, so that
they read the copied grade."""

import argparse
import shutil
import sys
from pathlib import Path

BOUND = "set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_occ_s0]\n"
HEADER = "# Bad input of make check-period-case, written by tests/cases/period_stale_bound.py: {}\n"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True, type=Path, help="folder of the copied tree")
parser.add_argument("--grade", required=True, help="period of the copy's grade, ns")
parser.add_argument("--stale", required=True, help="period left in the one bound, ns")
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
print(f"grade {GRADE} ns, hsw_top func: set_max_delay {STALE} -from tck -to clk_occ_s0")
