#!/usr/bin/env python3
"""Core clock period of the constraints as the timer wrote them, and of the design, protocol and bench
settings, against the speed grade."""

import argparse
import json
import re
import sys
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

# write_sdc's commands that hold no period and no maximum delay
OTHER_COMMANDS = {
    "current_design", "set_case_analysis", "set_clock_groups", "set_clock_uncertainty", "set_driving_cell",
    "set_false_path", "set_input_delay", "set_load", "set_output_delay", "set_propagated_clock",
    "set_timing_derate",
}

CLOCK_OPTIONS = {"-name", "-period", "-waveform", "-comment"}
CLOCK_FLAGS = {"-add"}
GENERATED_OPTIONS = {"-name", "-source", "-master_clock", "-divide_by", "-multiply_by", "-duty_cycle", "-edges",
                     "-edge_shift", "-comment"}
GENERATED_FLAGS = {"-combinational", "-invert", "-add"}
DELAY_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
                 "-fall_through", "-comment"}
DELAY_FLAGS = {"-ignore_clock_latency", "-rise", "-fall", "-reset_path"}

TOLERANCE_NS = 1e-6
GET_OBJECTS = re.compile(r"\[get_(ports|clocks|pins|cells|nets)\s+(\{[^{}]*\}|[^\s\[\]]+)\]")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Unparsed(Exception):
    pass


def same(value, grade):
    return value is not None and grade is not None and abs(value - grade) <= TOLERANCE_NS


def versus(value, grade):
    """Nothing where a value equals the grade, else the grade beside it."""
    return "" if same(number(value), grade) else f", not the core period {grade} ns"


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


class Report:
    def __init__(self):
        self.lines, self.failed, self.judged = [], False, 0

    def item(self, passed, text):
        self.judged += 1
        self.failed |= not passed
        self.lines.append(f"{'PASS' if passed else 'FAIL'}: {text}")

    def note(self, text):
        self.lines.append(text)


def judge_session(report, grade, level, mode, source, folder):
    where = f"{level} {mode} ({source})"
    done = folder / "session.done"
    written = folder / "written.sdc"
    clocks_file = folder / "clocks.txt"
    status = (folder / "status").read_text().strip() if (folder / "status").exists() else "none"
    if status != "0" or not done.exists() or not written.exists() or not clocks_file.exists():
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
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    report = Report()
    grade = None
    try:
        found = re.findall(r"^set core_period +([0-9.]*[0-9]) *$", args.grade.read_text(), re.MULTILINE)
        grade = number(found[0]) if len(found) == 1 else None
    except OSError as fault:
        found = [str(fault)]
    report.note(f"Speed grade {args.grade}: core period {grade} ns")
    report.item(grade is not None, f"{args.grade}: sets core_period once, to a number ({', '.join(found) or 'none'})")

    if not args.session:
        report.item(False, "no timer session given")
    for level, mode, source, folder in args.session:
        judge_session(report, grade, level, mode, source, Path(folder))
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
