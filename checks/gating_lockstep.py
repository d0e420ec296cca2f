#!/usr/bin/env python3
"""Reads the lockstep bench logs and decides whether every run passed."""

import re
import sys
from pathlib import Path

UNITS = {
    "u_corr": ["outputs", "total", "div_line", "div_copy", "stage1", "stage2"],
    "u_ingress_main": ["outputs", "entries"],
    "u_ingress_div": ["outputs", "entries"],
    "u_regs": ["outputs", "pending", "active"],
    "u_bist_collar": ["outputs", "command", "pipes", "bist_fail", "capture_a", "capture_b"],
}
TOP_UNITS = {
    "u_counters": ["outputs", "counters", "snapshot"],
    "u_mbist": ["outputs", "sequencer", "command_bus"],
}

EXPECTED = dict(TOP_UNITS)
for slice_index in range(4):
    for unit, groups in UNITS.items():
        EXPECTED[f"u_slice{slice_index}.{unit}"] = groups

# groups that only a BIST run reads
BIST_ONLY = {"capture_a", "capture_b"}

MISMATCH = re.compile(r"^GATING MISMATCH (\S+) (\S+) cycle (\d+): 1\.2=([0-9a-f]+) 1\.1=([0-9a-f]+)$")
NOTE = re.compile(r"^GATING NOTE (\S+): further mismatches are counted, not printed$")
GROUP = re.compile(r"^GATING GROUP (\S+) (\S+): (\d+) compare cycles, (\d+) mismatches$")
SKIPPED = re.compile(r"^GATING SKIPPED (\S+): (\d+) cycles before the first reset or from a shift edge "
                     r"to the next reset$")
LOCKSTEP = re.compile(r"^GATING LOCKSTEP (\S+) (\d+) groups compared, (\d+) compare cycles, (\d+) mismatches$")


def check_run(log: Path) -> list[str]:
    errors = []
    rc_file = log.with_suffix(".rc")
    if not rc_file.exists():
        return [f"{log.name}: no exit code, the run did not finish"]
    rc = rc_file.read_text().strip()
    if rc == "124":
        errors.append(f"{log.name}: timed out")
    elif rc != "0":
        errors.append(f"{log.name}: the simulator exited with {rc}")

    lines = log.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines:
        errors.append(f"{log.name}: no BENCH PASS line")
    errors += [f"{log.name}: {line}" for line in lines if "BENCH FAIL" in line]

    groups = {}
    summaries = {}
    mismatch_lines = 0
    for line in lines:
        if not line.startswith("GATING"):
            continue
        if MISMATCH.match(line):
            mismatch_lines += 1
            continue
        if NOTE.match(line) or SKIPPED.match(line):
            continue
        match = GROUP.match(line)
        if match:
            groups[(match[1], match[2])] = (int(match[3]), int(match[4]))
            continue
        match = LOCKSTEP.match(line)
        if match:
            summaries[match[1]] = (int(match[2]), int(match[3]), int(match[4]))
            continue
        errors.append(f"{log.name}: line not understood: {line}")

    run = log.stem
    for place, names in EXPECTED.items():
        if place not in summaries:
            errors.append(f"{log.name}: no GATING LOCKSTEP line for {place}")
            continue
        used, cycles, mismatches = summaries[place]
        if cycles == 0:
            errors.append(f"{log.name}: {place} was never compared")
        counted_used = 0
        counted_mismatches = 0
        for name in names:
            if (place, name) not in groups:
                errors.append(f"{log.name}: no GATING GROUP line for {place} {name}")
                continue
            compared, group_mismatches = groups[(place, name)]
            counted_used += compared > 0
            counted_mismatches += group_mismatches
            if group_mismatches:
                errors.append(f"{log.name}: {place} {name}: {group_mismatches} mismatches")
            read_here = (run == "test_bist") if name in BIST_ONLY else (run == "test_workload")
            if read_here and compared == 0:
                errors.append(f"{log.name}: {place} {name} was never compared on a read cycle")
        if counted_used != used or counted_mismatches != mismatches:
            errors.append(f"{log.name}: the GATING LOCKSTEP line of {place} disagrees with its groups")
    for place in summaries:
        if place not in EXPECTED:
            errors.append(f"{log.name}: unexpected instance {place}")
    if mismatch_lines and not any(m for _, _, m in summaries.values()):
        errors.append(f"{log.name}: mismatch lines without a mismatch count")

    total_cycles = sum(cycles for _, cycles, _ in summaries.values())
    status = "FAIL" if errors else "pass"
    print(f"{status}  {run}: {len(summaries)} instances, {sum(u for u, _, _ in summaries.values())} groups, "
          f"{total_cycles} instance compare cycles, {sum(m for _, _, m in summaries.values())} mismatches")
    return errors


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: gating_lockstep.py RUN_FOLDER EXPECTED_RUNS")
        return 2
    folder = Path(sys.argv[1])
    expected_runs = int(sys.argv[2])
    logs = sorted(folder.glob("*.log"))
    errors = []
    if len(logs) != expected_runs:
        errors.append(f"{len(logs)} run logs in {folder}, expected {expected_runs}")
    for log in logs:
        errors += check_run(log)
    for error in errors:
        print(f"  {error}")
    if errors:
        print(f"GATING LOCKSTEP FAIL: {len(errors)} problems in {len(logs)} runs")
        return 1
    print(f"GATING LOCKSTEP PASS: {len(logs)} runs, no mismatch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
