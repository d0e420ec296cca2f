#!/usr/bin/env python3
"""Core clock period of the constraints as the timer wrote them, and of the design, protocol and bench
settings, against the speed grade, and the slice's south-edge shares of the constraints and the sign-off
configuration."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

# Bounds that are not one core period, by level, mode, -from and -to as this script describes them
# (objects by kind, sorted, buses as ranges). Each must be found with exactly this value.
OTHER_BOUNDS = [
    ("hsw_top", "flow", "ports scan_en test_mode", "", 40.0,
     "the test controls change only while the test clocks have been low for 50 ns and stay low 50 ns more"),
    ("hsw_top", "flow", "clocks tck", "clocks test_clk0", 25.0,
     "BIST handshake between the TAP and shift group 0, half the shift period"),
    ("hsw_top", "flow", "clocks test_clk0", "clocks tck", 25.0,
     "BIST status from shift group 0 to the TAP, half the shift period"),
    ("hsw_top", "shift", "ports rst_n", "", 25.0,
     "the tester changes rst_n only while the clocks are stopped, half the shift period"),
    ("hsw_top", "shift", "clocks tck", "clocks test_clk0_occ", 25.0,
     "BIST handshake between the TAP and the top's shift group, half the shift period"),
    ("hsw_top", "shift", "clocks test_clk0_occ", "clocks tck", 25.0,
     "BIST status from the top's shift group to the TAP, half the shift period"),
]

# Modes whose clk is not the core clock
NOT_JUDGED = [
    ("hsw_slice", "shift", "the slice's clk pin carries its group's 50 ns test clock, and no bound is a core period"),
]

# Modes that must hold at least one bound of one core period
CORE_BOUND_MODES = ("func", "capture", "flow")

# Ports that take the grade's south-edge shares as their maximum delays, by slice mode, each pattern
# matched against the ports of its direction. In flow the scan ports and the test controls take the
# same shares.
SOUTH_EDGE = {
    ("hsw_slice", "func"): {"input": ["cfg_*", "bist_*"], "output": ["st_*", "ev_*", "bist_*"]},
    ("hsw_slice", "capture"): {"input": ["cfg_*", "bist_*"], "output": ["st_*", "ev_*", "bist_*"]},
    ("hsw_slice", "flow"): {"input": ["cfg_*", "bist_*", "scan_in*", "test_mode", "scan_en"],
                            "output": ["st_*", "ev_*", "bist_*", "scan_out*"]},
}

# the sign-off configuration's port budget for the south edge
SIGNOFF_SOUTH_NAMES = ("cfg_*", "st_*", "ev_*", "bist_*")

# write_sdc's commands that hold no period, no maximum delay and no port delay
OTHER_COMMANDS = {
    "current_design", "set_case_analysis", "set_clock_groups", "set_clock_uncertainty", "set_driving_cell",
    "set_false_path", "set_load", "set_propagated_clock", "set_timing_derate",
}

CLOCK_OPTIONS = {"-name", "-period", "-waveform", "-comment"}
CLOCK_FLAGS = {"-add"}
GENERATED_OPTIONS = {"-name", "-source", "-master_clock", "-divide_by", "-multiply_by", "-duty_cycle", "-edges",
                     "-edge_shift", "-comment"}
GENERATED_FLAGS = {"-combinational", "-invert", "-add"}
DELAY_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
                 "-fall_through", "-comment"}
DELAY_FLAGS = {"-ignore_clock_latency", "-rise", "-fall", "-reset_path"}
PORT_DELAY_OPTIONS = {"-clock", "-reference_pin"}
PORT_DELAY_FLAGS = {"-clock_fall", "-level_sensitive", "-rise", "-fall", "-max", "-min", "-add_delay",
                    "-network_latency_included", "-source_latency_included"}

TOLERANCE_NS = 1e-6
GET_OBJECTS = re.compile(r"\[get_(ports|clocks|pins|cells|nets)\s+(\{[^{}]*\}|[^\s\[\]]+)\]")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Unparsed(Exception):
    pass


def same(value, grade):
    return value is not None and grade is not None and abs(value - grade) <= TOLERANCE_NS


def versus(value, grade, what="the core period"):
    """Nothing where a value equals the grade, else the grade beside it."""
    return "" if same(number(value), grade) else f", not {what} {grade} ns"


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def statements(path):
    """write_sdc's commands, continuation lines joined, with their first line number."""
    result = []
    pending, first, depth = "", 0, 0
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not pending:
            first = number_
        joined = line[:-1] if line.endswith("\\") else line
        pending += joined + " "
        depth += line.count("[") - line.count("]") + line.count("{") - line.count("}")
        if not line.endswith("\\") and depth <= 0:
            result.append((first, pending.strip()))
            pending, depth = "", 0
    if pending:
        result.append((first, pending.strip()))
    return result


def words(command):
    """Tcl words of one command, with brackets and braces kept whole."""
    result, current, depth = [], "", 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise Unparsed("unbalanced brackets")
        if char.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise Unparsed("unbalanced brackets")
    if current:
        result.append(current)
    return result


def objects(word):
    """(kind, name) of every object in a get_ports, get_clocks or get_pins word, or a list of them."""
    found = []
    for kind, names in GET_OBJECTS.findall(word):
        for name in names.strip("{}").split():
            found.append((kind, name))
    rest = GET_OBJECTS.sub(" ", word).replace("[list", " ").replace("]", " ")
    if rest.strip() or not found:
        raise Unparsed(f"objects not understood: {word}")
    return found


def describe(found):
    """Objects by kind, sorted, with the bits of a bus as ranges: ports rst_n scan_in[0:30]."""
    parts = []
    for kind in sorted({kind for kind, _ in found}):
        buses, plain = {}, []
        for name in sorted({name for k, name in found if k == kind}):
            bit = BIT.match(name)
            if bit:
                buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
            else:
                plain.append(name)
        names = list(plain)
        for bus, bits in buses.items():
            bits.sort()
            ranges, start = [], bits[0]
            for previous, current in zip(bits, bits[1:] + [None]):
                if current != previous + 1:
                    ranges.append(f"{start}" if start == previous else f"{start}:{previous}")
                    start = current
            names.append(f"{bus}[{','.join(ranges)}]")
        parts.append(kind + " " + " ".join(sorted(names)))
    return " ".join(parts)


def options(rest, valued, flags):
    """Options with a value, flags and the words left over, in order."""
    given, set_flags, positional = {}, set(), []
    index = 0
    while index < len(rest):
        word = rest[index]
        if word in valued:
            if index + 1 >= len(rest) or word in given:
                raise Unparsed(f"option {word} without a value or given twice")
            given[word] = rest[index + 1]
            index += 2
        elif word in flags:
            set_flags.add(word)
            index += 1
        elif word.startswith("-") and number(word) is None:
            raise Unparsed(f"option {word} not understood")
        else:
            positional.append(word)
            index += 1
    return given, set_flags, positional


def read_clocks(path):
    """The timer's clocks: name -> (period, generated, sources), the time unit and the grade variable."""
    clocks, unit, variable = {}, None, None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["time_unit"] and len(fields) == 2:
            unit = number(fields[1])
        elif fields[:1] == ["core_period"] and len(fields) == 2:
            variable = number(fields[1])
        elif fields[:1] == ["clock"] and len(fields) >= 7 and fields[2] == "period" and fields[4] == "generated" \
                and fields[6] == "sources":
            clocks[fields[1]] = (number(fields[3]), fields[5] == "1", fields[7:])
        else:
            raise Unparsed(f"{path}: line not understood: {line}")
    return clocks, unit, variable


def read_ports(path):
    """The design's ports: name -> direction."""
    ports = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] != "port":
            raise Unparsed(f"{path}: line not understood: {line}")
        ports[fields[1]] = fields[2]
    return ports


class Report:
    def __init__(self):
        self.lines, self.failed, self.judged = [], False, 0

    def item(self, passed, text):
        self.judged += 1
        self.failed |= not passed
        self.lines.append(f"{'PASS' if passed else 'FAIL'}: {text}")

    def note(self, text):
        self.lines.append(text)


def judge_session(report, grade, shares, level, mode, source, folder):
    where = f"{level} {mode} ({source})"
    done = folder / "session.done"
    written = folder / "written.sdc"
    clocks_file = folder / "clocks.txt"
    ports_file = folder / "ports.txt"
    status = (folder / "status").read_text().strip() if (folder / "status").exists() else "none"
    if status != "0" or not done.exists() or not written.exists() or not clocks_file.exists() \
            or not ports_file.exists():
        report.item(False, f"{where}: the timer's session did not finish (exit {status}, {folder}/session.log)")
        return

    try:
        clocks, unit, variable = read_clocks(clocks_file)
    except Unparsed as fault:
        report.item(False, f"{where}: {fault}")
        return
    report.item(unit is not None and abs(unit - 1e-9) < 1e-15,
                f"{where}: time unit " + (f"{unit * 1e9:g} ns" if unit else "not given"))
    report.item(same(variable, grade), f"{where}: core_period {variable} as the constraints set it{versus(variable, grade)}")

    parsed = []
    for line, command in statements(written):
        try:
            parts = words(command)
            name, rest = parts[0], parts[1:]
            if name in OTHER_COMMANDS:
                continue
            if name == "create_clock":
                given, _, positional = options(rest, CLOCK_OPTIONS, CLOCK_FLAGS)
                if "-name" not in given or number(given.get("-period")) is None or len(positional) > 1:
                    raise Unparsed("create_clock without a name, a period or one object list")
                targets = objects(positional[0]) if positional else []
                parsed.append(("clock", given["-name"], number(given["-period"]), targets, line))
            elif name == "create_generated_clock":
                given, _, positional = options(rest, GENERATED_OPTIONS, GENERATED_FLAGS)
                if "-name" not in given or "-source" not in given or len(positional) != 1:
                    raise Unparsed("create_generated_clock without a name, a source or one object list")
                parsed.append(("generated", given["-name"], objects(given["-source"]), objects(positional[0]), line))
            elif name == "set_max_delay":
                given, _, positional = options(rest, DELAY_OPTIONS, DELAY_FLAGS)
                if len(positional) != 1 or number(positional[0]) is None:
                    raise Unparsed("set_max_delay without one value")
                ends = {option: describe(objects(value)) for option, value in given.items() if option != "-comment"}
                parsed.append(("delay", ends, number(positional[0]), None, line))
            elif name in ("set_input_delay", "set_output_delay"):
                given, flags, positional = options(rest, PORT_DELAY_OPTIONS, PORT_DELAY_FLAGS)
                if len(positional) != 2 or number(positional[0]) is None:
                    raise Unparsed(f"{name} without one value and one object list")
                clock = objects(given["-clock"]) if "-clock" in given else []
                setting = {
                    "clock": clock[0][1] if len(clock) == 1 and clock[0][0] == "clocks" else None,
                    "max": "-min" not in flags or "-max" in flags,
                    "edges": [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"],
                    "other": " ".join(sorted(flags - {"-rise", "-fall", "-max", "-min", "-add_delay"})
                                      + [f"{option} {value}" for option, value in sorted(given.items())
                                         if option != "-clock"]),
                }
                parsed.append(("port_delay", name, number(positional[0]), (setting, objects(positional[1])), line))
            else:
                raise Unparsed(f"command {name} not understood")
        except Unparsed as fault:
            report.item(False, f"{where}: written line {line} not parsed, {fault}: {command[:160]}")

    # clocks created on port clk, and every clock generated from one of them
    core_sources = {("ports", "clk")}
    core_clocks = []
    for kind, name, period, targets, line in parsed:
        if kind == "clock" and ("ports", "clk") in targets:
            core_clocks.append(name)
            timer = clocks.get(name, (None,))[0]
            passed = same(period, grade) and same(timer, grade)
            report.item(passed, f"{where}: clock {name} on port clk, {period} ns written, {timer} ns in the timer"
                        + ("" if passed else f", not the core period {grade} ns"))
    for timer_name, (timer_period, generated, sources) in clocks.items():
        if not generated and "clk" in sources and timer_name not in core_clocks:
            report.item(False, f"{where}: the timer holds clock {timer_name} on port clk, which write_sdc left out")
    grown = True
    while grown:
        grown = False
        for kind, name, source, targets, line in parsed:
            if kind == "generated" and name not in core_clocks and set(source) & core_sources:
                core_clocks.append(name)
                core_sources.update(targets)
                timer = clocks.get(name, (None,))[0]
                report.item(same(timer, grade), f"{where}: clock {name} generated from {describe(source)}, "
                            f"{timer} ns in the timer{versus(timer, grade)}")
                grown = True
    if not core_clocks:
        report.item(False, f"{where}: no clock on port clk")

    # maximum delays
    rows = [row for row in OTHER_BOUNDS if row[:2] == (level, mode)]
    found_rows, core_bounds = set(), 0
    for kind, ends, value, _, line in parsed:
        if kind != "delay":
            continue
        start = ends.get("-from", "")
        end = ends.get("-to", "")
        through = ends.get("-through")
        text = f"set_max_delay {value:g}" + (f" -from {start}" if start else "") + \
            (f" -through {through}" if through else "") + (f" -to {end}" if end else "")
        others = [k for k in ends if k not in ("-from", "-to", "-through")]
        row = next((row for row in rows if (row[2], row[3]) == (start, end) and not through and not others), None)
        if row:
            found_rows.add(row)
            report.item(same(value, row[4]), f"{where}: {text}, not a core period: {row[5]} ({row[4]:g} ns)")
        else:
            core_bounds += same(value, grade)
            report.item(same(value, grade), f"{where}: {text}" + (
                ", one core period" if same(value, grade) else f", not the core period {grade} ns"))
    for row in rows:
        if row not in found_rows:
            report.item(False, f"{where}: no set_max_delay -from {row[2]} -to {row[3] or '-'} of {row[4]:g} ns "
                        f"as the table of other bounds expects")
    if mode in CORE_BOUND_MODES and not core_bounds:
        report.item(False, f"{where}: no set_max_delay of one core period")

    if (level, mode) in SOUTH_EDGE:
        try:
            ports = read_ports(ports_file)
        except Unparsed as fault:
            report.item(False, f"{where}: {fault}")
            return
        for direction in ("input", "output"):
            south_edge(report, where, direction, SOUTH_EDGE[(level, mode)][direction], shares[direction],
                       core_clocks, ports, parsed)


def south_edge(report, where, direction, patterns, share, core_clocks, ports, parsed):
    """Every matching port of one direction must have one maximum delay from a core clock, the grade's
    share."""
    command = f"set_{direction}_delay"
    names = sorted(name for name, way in ports.items()
                   if way == direction and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    if not names:
        report.item(False, f"{where}: no {direction} port matches {' '.join(patterns)}")
        return

    settings = {name: {"rise": [], "fall": []} for name in names}
    for kind, name, value, targets, line in parsed:
        if kind != "port_delay" or name != command or not targets[0]["max"]:
            continue
        setting, found = targets
        for target in found:
            if target[0] == "ports" and target[1] in settings:
                for edge in setting["edges"]:
                    settings[target[1]][edge].append((setting["clock"], value, setting["other"]))

    # ports grouped by what the timer holds
    groups = {}
    for name, edges in settings.items():
        key = tuple(tuple(sorted(edges[edge], key=str)) for edge in ("rise", "fall"))
        groups.setdefault(key, []).append(name)
    for (rise, fall), group in sorted(groups.items(), key=lambda item: item[1][0]):
        held = [(" -rise", rise), (" -fall", fall)] if rise != fall else [("", rise)]
        text = ", ".join(f"{command}{edge} -max " + " and ".join(
            f"{value:g} -clock {clock}" + (f" {other}" if other else "") for clock, value, other in entries)
            if entries else f"no {command}{edge} -max" for edge, entries in held)
        passed = rise == fall and len(rise) == 1 and rise[0][0] in core_clocks and same(rise[0][1], share) \
            and not rise[0][2]
        ports_text = describe([("ports", name) for name in group])
        count = f"{len(group)} south-edge {direction}" + ("s" if len(group) > 1 else "")
        report.item(passed, f"{where}: {text} on {count}, {ports_text}, "
                    + (f"the south {direction} share" if passed else f"not the south {direction} share {share} ns"))


def signoff_ports(report, path, shares):
    """The sign-off configuration's budget for the south-edge ports against the grade's shares."""
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as fault:
        report.item(False, f"{path}: not read, {fault}")
        return
    timing = data.get("timing")
    entries = timing.get("port") if isinstance(timing, dict) else None
    names = " ".join(SIGNOFF_SOUTH_NAMES)
    found = [entry for entry in entries if isinstance(entry, dict) and isinstance(entry.get("name"), list)
             and set(SIGNOFF_SOUTH_NAMES) <= set(entry["name"])] if isinstance(entries, list) else []
    if len(found) != 1:
        report.item(False, f"{path}: {len(found)} [[timing.port]] entries name {names}, not one")
        return
    for key, direction in (("input_ns", "input"), ("output_ns", "output")):
        value = found[0].get(key)
        pair = isinstance(value, list) and len(value) == 2 \
            and all(isinstance(bound, (int, float)) and not isinstance(bound, bool) for bound in value)
        if not pair:
            report.item(False, f"{path}: [[timing.port]] {names}: {key} "
                        + ("not given" if value is None else f"{value!r} is not a pair of numbers"))
            continue
        report.item(same(value[1], shares[direction]), f"{path}: [[timing.port]] {names}: {key}[1] {value[1]:g}"
                    + versus(value[1], shares[direction], f"the south {direction} share"))


def clock_entries(report, path, key, field_names, grade):
    try:
        data = json.loads(path.read_text())
    except (OSError, ValueError) as fault:
        report.item(False, f"{path}: not read, {fault}")
        return
    entries = [entry for entry in data.get(key, []) if entry.get("port", entry.get("clock")) == "clk"]
    if not entries:
        report.item(False, f"{path}: no entry for clk under {key}")
    for entry in entries:
        for field in field_names:
            value = entry.get(field)
            report.item(same(number(value), grade), f"{path}: {key} clk {field} {value}{versus(value, grade)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, type=Path)
    parser.add_argument("--session", nargs=4, action="append", default=[],
                        metavar=("LEVEL", "MODE", "SOURCE", "FOLDER"))
    parser.add_argument("--design", nargs="*", type=Path, default=[])
    parser.add_argument("--protocol", nargs="*", type=Path, default=[])
    parser.add_argument("--bench", nargs="*", default=[], metavar="WHAT=VALUE")
    parser.add_argument("--signoff", required=True, type=Path, help="the slice's sign-off configuration")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    report = Report()
    variables = ("core_period", "south_input_share", "south_output_share")
    try:
        text = args.grade.read_text()
        found = {variable: re.findall(rf"^set {variable} +([0-9.]*[0-9]) *$", text, re.MULTILINE)
                 for variable in variables}
    except OSError as fault:
        found = {variable: [str(fault)] for variable in variables}
    values = {variable: number(found[variable][0]) if len(found[variable]) == 1 else None for variable in variables}
    grade = values["core_period"]
    shares = {"input": values["south_input_share"], "output": values["south_output_share"]}
    report.note(f"Speed grade {args.grade}: core period {grade} ns, "
                f"south-edge shares {shares['input']} ns in and {shares['output']} ns out")
    for variable in variables:
        report.item(values[variable] is not None,
                    f"{args.grade}: sets {variable} once, to a number ({', '.join(found[variable]) or 'none'})")

    if not args.session:
        report.item(False, "no timer session given")
    for level, mode, source, folder in args.session:
        judge_session(report, grade, shares, level, mode, source, Path(folder))
    judged = {(level, mode) for level, mode, _, _ in args.session}
    for level, mode in SOUTH_EDGE:
        if (level, mode) not in judged:
            report.item(False, f"{level} {mode}: no timer session for its south-edge shares")
    signoff_ports(report, args.signoff, shares)
    for level, mode, reason in NOT_JUDGED:
        report.note(f"not judged: {level} {mode}, since {reason}")

    if not args.design or not args.protocol:
        report.item(False, "no design or protocol file given")
    for path in args.design:
        clock_entries(report, path, "clocks", ("period_ns", "target_ns"), grade)
    for path in args.protocol:
        clock_entries(report, path, "capture", ("period_ns",), grade)
    if not args.bench:
        report.item(False, "no bench values given")
    for given in args.bench:
        what, _, value = given.rpartition("=")
        report.item(same(number(value), grade), f"the Makefile gives {what}: {value or 'nothing'}{versus(value, grade)}")

    verdict = "FAIL" if report.failed or not report.judged else "PASS"
    report.note(f"{report.judged} items judged, {sum(line.startswith('FAIL') for line in report.lines)} failed")
    report.note(f"period: {verdict}")
    args.report.write_text("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
