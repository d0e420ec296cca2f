#!/usr/bin/env python3
"""Writes the README of a hand-off folder and holds the test protocol to the handed-off constraints."""

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--protocol", required=True)
parser.add_argument("--scan", required=True)
parser.add_argument("--sdc", required=True, help="folder of the handed-off constraints")
parser.add_argument("--rc-scales", required=True, help="corner scale pairs")
parser.add_argument("--slice-folder", default="")
args = parser.parse_args()

protocol = json.load(open(args.protocol))
scan = json.load(open(args.scan))
faults = []


# The protocol against the constraints of each mode at the slow corner
def constraints(mode):
    path = os.path.join(args.sdc, f"{args.design}_{mode}_slow.sdc")
    text = open(path).read().replace("\\\n", " ")
    clocks = {}
    for line in text.splitlines():
        match = re.match(r"create_clock -name (\S+) -period (\S+)(?: -waveform \{(\S+) (\S+)\})? \[get_ports \{(\S+)\}\]", line)
        if match:
            name, period, rise, fall, port = match.groups()
            period = float(period)
            clocks[port] = (period, [float(rise or 0.0), float(fall or period / 2)])
    cases = dict(reversed(pair) for pair in re.findall(r"set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text))
    return clocks, {port: int(value) for port, value in cases.items()}


for mode in ("func", "shift", "capture"):
    clocks, cases = constraints(mode)
    for port in ("test_mode", "scan_en"):
        wanted = protocol[port].get({"func": "functional"}.get(mode, mode))
        if wanted is not None and cases.get(port) != wanted:
            faults.append(f"{mode}: {port} is {cases.get(port)} in the constraints, {wanted} in the protocol")
    if mode == "shift":
        for port, edges in protocol["test_clocks"].items():
            found = clocks.get(port, (0.0, [0.0, 0.0]))
            wanted = [protocol["shift_period_ns"]] + edges
            if port not in clocks or max(abs(a - b) for a, b in zip([found[0]] + found[1], wanted)) > 0.001:
                faults.append(f"shift: {port} is {clocks.get(port)} in the constraints, "
                              f"{protocol['shift_period_ns']} ns with edges {edges} in the protocol")
    if mode == "capture":
        for entry in protocol["capture"]:
            period = clocks.get(entry["clock"], (None,))[0]
            if period is None or abs(period - entry["period_ns"]) > 1e-6:
                faults.append(f"capture: {entry['clock']} has period {period} in the constraints, {entry['period_ns']} in the protocol")
for fault in faults:
    print(f"PROTOCOL MISMATCH: {fault}")
if faults:
    sys.exit(f"readme: FAIL, {len(faults)} mismatches")

source = open(os.path.join(args.folder, "SOURCE")).read().strip()
files = sorted(os.path.relpath(os.path.join(root, name), args.folder)
               for root, _, names in os.walk(args.folder) for name in names
               if name not in ("README.rst", "MANIFEST.sha256"))
meaning = [
    (r"\.gds$", "layout, signed off, with the kit's cell and SRAM layouts merged"),
    (r"_pg\.v$", "routed netlist with supply connections, for LVS"),
    (r"\.v$", "routed netlist"),
    (r"\.def$", "routed layout"),
    (r"\.lef$", "abstract"),
    (r"_(slow|typ|fast)\.lib$", "timing view of the corner"),
    (r"\.spef$", "parasitics of the RC corner"),
    (r"\.sdc$", "constraints of the mode at the corner"),
    (r"_scan\.json$", "scan chains and test protocol"),
    (r"views_check\.rpt$", "checks of the abstract and timing views"),
    (r"SOURCE$", "commit and state of the work tree"),
]
scales = dict(zip(args.rc_scales.split()[::2], args.rc_scales.split()[1::2]))
rc = {"slow": "max", "typ": "typical", "fast": "min"}
libraries = {"slow": "1.08 V, 125 C", "typ": "1.20 V, 25 C", "fast": "1.32 V, -40 C (SRAM -55 C)"}

out = []
title = f"{args.design} hand-off"
out += [title, "=" * len(title), ""]
out += [f"This folder holds the routed ``{args.design}`` for chip integration. It was written by "
        f"``make handoff LEVEL={args.design}`` from the build of this source:", "", "::", ""]
out += ["    " + line for line in source.splitlines()] + [""]
if args.slice_folder:
    out += [f"The four slices are ``hsw_slice`` macros, whose own hand-off is in ``{args.slice_folder}``. "
            "Timing of this level reads the slice's timing view of the same corner.", ""]
out += [".. list-table::", "   :header-rows: 1", "", "   * - file", "     - contents"]
for name in files:
    text = next((text for pattern, text in meaning if re.search(pattern, name)), "")
    out += [f"   * - ``{name}``", f"     - {text}"]
out += ["", "``MANIFEST.sha256`` holds the checksum of every other file (``sha256sum -c MANIFEST.sha256``).", ""]

out += ["Corners", "-------", ""]
out += ["Each corner pairs a Liberty corner with an RC corner. The parasitics are extracted by OpenRCX "
        "from the routed layout with the flow's extraction rules, which are nominal, and via "
        "resistances from the technology LEF. The max and min RC corners scale every ground and "
        "coupling capacitance, and leave the resistance as it is.", ""]
out += [".. list-table::", "   :header-rows: 1", "", "   * - corner", "     - Liberty", "     - RC", "     - capacitance"]
for corner in ("slow", "typ", "fast"):
    out += [f"   * - {corner}", f"     - {libraries[corner]}", f"     - {rc[corner]}", f"     - x {scales[corner]}"]
out += ["", "The constraints of each mode are written out by the timer from the committed constraints on "
        "the routed layout, so they source nothing. Port budgets count from the mean clock arrival at "
        "the registers, which the constraints express as a ``-reference_pin`` on the register clock "
        "pin nearest the mean. That pin differs between corners, so each mode comes in one file per "
        "corner. Clocks are propagated.", ""]

out += ["Scan", "----", ""]
owners = sorted({chain["owner"] for chain in scan["chains"]}, key=lambda owner: min(c["index"] for c in scan["chains"] if c["owner"] == owner))
out += [f"The level has {len(scan['chains'])} chains of ``{scan['scan_cell']}`` flops, "
        f"{sum(chain['length'] for chain in scan['chains'])} flops in all. The chains were traced "
        "through the routed netlists from each ``scan_in`` port to its ``scan_out`` port, and their "
        "lengths agree with the stitching reports. ``scan/"
        f"{args.design}_scan.json`` lists every flop in shift order, the first flop next to ``scan_in``. "
        "Every flop's scan enable comes from ``scan_en``, and no chain inverts its data unless "
        "``inverted_inputs`` says so.", ""]
out += [".. list-table::", "   :header-rows: 1", "", "   * - chains", "     - owner", "     - test clock", "     - flops per chain"]
for owner in owners:
    chains = [chain for chain in scan["chains"] if chain["owner"] == owner]
    first, last = chains[0]["index"], chains[-1]["index"]
    lengths = sorted({chain["length"] for chain in chains})
    out += [f"   * - ``scan_in[{first}]`` to ``scan_in[{last}]``" if first != last else f"   * - ``scan_in[{first}]``",
            f"     - ``{owner}``", f"     - ``{chains[0]['test_clock']}``",
            f"     - {', '.join(str(length) for length in lengths)}"]
out += [""]

dead = protocol["dead_period"]
out += ["Test protocol", "~~~~~~~~~~~~~", ""]
out += [f"``test_mode`` is 1 for shift and capture and 0 in functional use. ``scan_en`` is 1 to shift "
        f"and 0 to capture. It changes only while every test clock is low, from "
        f"{dead['clocks_low_before_ns']:g} ns before the change to {dead['clocks_low_after_ns']:g} ns "
        f"after it, and it stays low for at least {dead['scan_en_low_min_ns']:g} ns.", ""]
out += [f"The test clocks shift at a period of {protocol['shift_period_ns']:g} ns. Scan ports have "
        f"{protocol['scan_port_budget_ns']:g} ns of input and output budget against the test clock of "
        "their chain.", ""]
out += [".. list-table::", "   :header-rows: 1", "", "   * - test clock", "     - rising edge (ns)", "     - falling edge (ns)"]
for port, (rise, fall) in protocol["test_clocks"].items():
    out += [f"   * - ``{port}``", f"     - {rise:g}", f"     - {fall:g}"]
out += [""]
capture = []
for entry in protocol["capture"]:
    count = {1: "one", 2: "two"}.get(entry["pulses"], str(entry["pulses"]))
    capture.append(f"the {entry['channel']} channel sends {count} pulses of ``{entry['clock']}`` "
                   f"at {entry['period_ns']:g} ns to {entry['outputs']}")
if args.slice_folder:
    out += ["In capture the clock controller's channels pulse the functional clocks, launch and "
            f"capture: {'; '.join(capture)}. Each channel synchronizes ``scan_en`` in its own clock "
            "and starts its pulses two cycles after its copy is low, so ``clk`` and ``pclk`` must run "
            "while ``scan_en`` is low.", ""]
else:
    out += [f"In capture the top's clock controller sends two pulses of the core clock to ``clk``, "
            f"launch and capture, at {protocol['capture'][0]['period_ns']:g} ns.", ""]
out += ["Test mode bypasses the reset synchronizers, so ``rst_n`` reaches every flop's reset pin "
        "directly. It must be high while shifting and capturing, and the tester changes it only "
        "while the clocks are stopped."]
if protocol["not_scanned"]:
    out[-1] += " The same holds for ``presetn`` and ``trst_n``."
    out += ["", f"The registers of {' and '.join(f'``{name}``' for name in protocol['not_scanned'])} "
            "are not scanned."]
out += [""]

out += ["View checks", "-----------", ""]
report = open(os.path.join(args.folder, "views_check.rpt")).read().splitlines()
out += [f"``views_check.rpt`` holds the abstract and the timing views to the netlist and the flow's "
        f"settings: pins on their edges and layers, supply pins, obstructions by layer, antenna areas, "
        f"clock insertion and port arcs. It ends with ``{report[-1]}``.", ""]

open(os.path.join(args.folder, "README.rst"), "w").write("\n".join(out))
