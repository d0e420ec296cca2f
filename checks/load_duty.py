#!/usr/bin/env python3
"""Table of the register groups' load duty from a workload run with checks/load_duty.sv bound in."""

import argparse
import re
import sys

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

SLICE_GROUPS = [
    "u_reset_sync.stage",
    "u_ingress_main.port",
    "u_ingress_main.synced",
    "u_ingress_main.write_ptr",
    "u_ingress_main.head_tail_index",
    "u_ingress_main.status_due",
    "u_ingress_main.entry",
    "u_ingress_main.frame",
    "u_ingress_main.silent_count",
    "u_ingress_div.port",
    "u_ingress_div.synced",
    "u_ingress_div.write_ptr",
    "u_ingress_div.head_tail_index",
    "u_ingress_div.status_due",
    "u_ingress_div.entry",
    "u_ingress_div.frame",
    "u_ingress_div.silent_count",
    "u_align.read_ptr",
    "u_align.locked",
    "u_align.meas",
    "u_align.corr_clear",
    "u_select.better",
    "u_select.selected",
    "u_egress.slot",
    "u_egress.capture",
    "u_egress.read_seen",
    "u_egress.pick",
    "u_egress.fr",
    "u_bist_collar.command",
    "u_bist_collar.read_pipe",
    "u_bist_collar.capture",
    "u_bist_collar.bist_fail",
    "u_regs.bus",
    "u_regs.pending",
    "u_regs.active",
    "u_regs.status",
    "u_corr.main_line",
    "u_corr.start_line",
    "u_corr.div_line",
    "u_corr.div_copy",
    "u_corr.window",
    "u_corr.pair_flags",
    "u_corr.total",
    "u_corr.level2_count_q",
    "u_corr.level4_count_q",
    "u_corr.search_valid",
    "u_corr.meas_valid",
    "u_corr.meas_lag_peak",
]

TOP_GROUPS = [
    "u_reset_sync.stage",
    "hsw_top.slice_status",
    "u_apb_regs.request",
    "u_apb_regs.u_snapshot_ack_sync",
    "u_apb_regs.u_bist_status_sync",
    "u_apb_regs.config",
    "u_apb_regs.snapshot_request",
    "u_apb_regs.response",
    "u_cfg_sync.u_ack_sync",
    "u_cfg_sync.u_core_alive_sync",
    "u_cfg_sync.u_core_ready_sync",
    "u_cfg_sync.pending",
    "u_cfg_sync.transfer",
    "u_cfg_sync.request",
    "u_cfg_sync.u_request_sync",
    "u_cfg_sync.acknowledge",
    "u_cfg_sync.bus",
    "u_counters.u_request_sync",
    "u_counters.handshake",
    "u_counters.count",
    "u_counters.snapshot",
    "u_mbist.u_start_sync",
    "u_mbist.start_ack",
    "u_mbist.sequencer",
    "u_mbist.command",
    "u_tap.state",
    "u_tap.u_start_ack_sync",
    "u_tap.u_status_sync",
    "u_tap.instruction",
    "u_tap.dr_shift",
    "u_tap.tdo",
    "u_tap.bist_start_request",
    "u_occ.u_core_scan_en_sync",
    "u_occ.core_pulse",
    "u_occ.u_apb_scan_en_sync",
    "u_occ.apb_pulse",
]

GROUP_LINE = re.compile(
    r"^LOAD DUTY (?P<scope>u_slice[0-3]|top) (?P<group>[\w.]+) clock=(?P<clock>\w+) bits=(?P<bits>\d+) "
    r"cycles=(?P<cycles>\d+) changed=(?P<changed>\d+) load_term=(?P<load>\d+|-) term=(?P<term>\S+)$")
WINDOW_LINE = re.compile(r"^LOAD DUTY WINDOW from_ns=(\d+) to_ns=(\d+) clk_cycles=(\d+)$")
FRAME_LINE = re.compile(
    r"^LOAD DUTY FRAME (u_slice[0-3]) u_corr frames=(\d+) cycles=(\d+) shifts=(\d+) words_min=(\d+) "
    r"words_max=(\d+) window_shifts=(\d+) written_frames=(\d+) written_words=(\d+)$")

# The clock controller's own flops run on the clocks ahead of its gates, which pass every edge in
# functional mode.
CLOCK_OF = {"raw_clk": "clk", "raw_pclk": "pclk"}


class Failure(Exception):
    pass


def read_log(path):
    groups = {}
    window = None
    frames = {}
    bench_pass = False
    bench_fail = False
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                bench_pass = True
            if line.startswith("BENCH FAIL"):
                bench_fail = True
            if not line.startswith("LOAD DUTY"):
                continue
            if match := GROUP_LINE.match(line):
                key = (match["scope"], match["group"])
                if key in groups:
                    raise Failure(f"two lines for {key[0]} {key[1]}")
                groups[key] = {
                    "clock": match["clock"],
                    "bits": int(match["bits"]),
                    "cycles": int(match["cycles"]),
                    "changed": int(match["changed"]),
                    "load": None if match["load"] == "-" else int(match["load"]),
                    "term": match["term"],
                }
            elif match := WINDOW_LINE.match(line):
                if window is not None:
                    raise Failure("two window lines")
                window = tuple(int(value) for value in match.groups())
            elif match := FRAME_LINE.match(line):
                if match[1] in frames:
                    raise Failure(f"two frame lines for {match[1]}")
                names = ("frames", "cycles", "shifts", "words_min", "words_max", "window_shifts",
                         "written_frames", "written_words")
                frames[match[1]] = dict(zip(names, (int(value) for value in match.groups()[1:])))
            else:
                raise Failure(f"unparsed line: {line}")
    if bench_fail or not bench_pass:
        raise Failure("the bench did not pass")
    return groups, window, frames


def check(groups, window, frames):
    if window is None:
        raise Failure("no window line")
    expected = [(scope, group) for scope in SLICES for group in SLICE_GROUPS]
    expected += [("top", group) for group in TOP_GROUPS]
    for key in expected:
        if key not in groups:
            raise Failure(f"no line for {key[0]} {key[1]}")
    for key in groups:
        if key not in expected:
            raise Failure(f"unknown group {key[0]} {key[1]}")
    for scope in SLICES:
        if scope not in frames:
            raise Failure(f"no frame line for {scope}")
        if frames[scope]["frames"] == 0 or frames[scope]["written_frames"] == 0:
            raise Failure(f"{scope}: no whole frame in the window")

    clk_cycles = window[2]
    if clk_cycles == 0:
        raise Failure("the window never opened")
    cycles_of = {}
    for (scope, group), row in groups.items():
        clock = CLOCK_OF.get(row["clock"], row["clock"])
        expected_cycles = cycles_of.setdefault(clock, clk_cycles if clock == "clk" else row["cycles"])
        if row["cycles"] != expected_cycles or row["cycles"] == 0:
            raise Failure(f"{scope} {group}: {row['cycles']} {row['clock']} cycles, {expected_cycles} expected")
        # a group can take a new value only where its load term was true
        if row["load"] is not None and row["changed"] > row["load"]:
            raise Failure(f"{scope} {group}: changed in {row['changed']} cycles, load term true in {row['load']}")
    return cycles_of


def percent(count, cycles):
    return f"{100.0 * count / cycles:6.2f}"


def slice_table(groups):
    lines = []
    head = f"{'group':32} {'bits':>4}"
    for scope in SLICES:
        head += f"  {scope[2:]:>15}"
    head += f"  {'mean':>15}  load term"
    lines.append(head)
    lines.append(f"{'':32} {'':4}" + "  changed   load" * 5)
    total_bits = 0
    weighted = [0.0] * 5
    for group in SLICE_GROUPS:
        rows = [groups[(scope, group)] for scope in SLICES]
        bits = rows[0]["bits"]
        total_bits += bits
        line = f"{group:32} {bits:4}"
        changed = []
        loads = []
        for row in rows:
            changed.append(100.0 * row["changed"] / row["cycles"])
            loads.append(None if row["load"] is None else 100.0 * row["load"] / row["cycles"])
        changed.append(sum(changed) / 4)
        loads.append(None if loads[0] is None else sum(loads[:4]) / 4)
        for index in range(5):
            weighted[index] += bits * changed[index]
            load = "     -" if loads[index] is None else f"{loads[index]:6.2f}"
            line += f"  {changed[index]:7.2f} {load}"
        line += f"  {rows[0]['term']}"
        lines.append(line.rstrip())
    line = f"{'all groups, bit-weighted':32} {total_bits:4}"
    for index in range(5):
        line += f"  {weighted[index] / total_bits:7.2f}      -"
    lines.append(line)
    return lines


def top_table(groups):
    lines = [f"{'group':32} {'bits':>4}  {'clock':8} {'cycles':>7}  changed   load  load term"]
    total_bits = 0
    weighted = 0.0
    for group in TOP_GROUPS:
        row = groups[("top", group)]
        total_bits += row["bits"]
        changed = 100.0 * row["changed"] / row["cycles"]
        weighted += row["bits"] * changed
        load = "     -" if row["load"] is None else percent(row["load"], row["cycles"])
        lines.append(f"{group:32} {row['bits']:4}  {row['clock']:8} {row['cycles']:7}  {changed:7.2f} {load}  "
                     f"{row['term']}".rstrip())
    lines.append(f"{'all groups, bit-weighted':32} {total_bits:4}  {'':8} {'':7}  {weighted / total_bits:7.2f}      -")
    return lines


def frame_table(frames):
    lines = [f"{'slice':8} {'frames':>6} {'cycles':>8} {'shifts':>8} {'min':>5} {'max':>5} {'in window':>9}"
             f" {'written':>8}"]
    for scope in SLICES:
        row = frames[scope]
        count = row["frames"]
        lines.append(f"{scope:8} {count:6} {row['cycles'] / count:8.1f} {row['shifts'] / count:8.1f} "
                     f"{row['words_min']:5} {row['words_max']:5} {row['window_shifts'] / count:9.1f} "
                     f"{row['written_words'] / row['written_frames']:8.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of the workload run")
    args = parser.parse_args()
    try:
        groups, window, frames = read_log(args.log)
        cycles_of = check(groups, window, frames)
    except (Failure, OSError) as error:
        print(f"LOAD DUTY FAIL: {error}", file=sys.stderr)
        return 1

    other = ", ".join(f"{clock} {cycles}" for clock, cycles in sorted(cycles_of.items()) if clock != "clk")
    out = [
        "Load duty of the register groups in the bench's workload run (+test=workload)",
        "",
        f"Window: {window[0]} ns to {window[1]} ns, {window[2]} clk cycles ({other}), from the first clk edge",
        "after every slice has sent a word to the end of the run.",
        "A group changed in a cycle when any of its bits differs from the cycle before; the load column gives",
        "the cycles in which its always_ff block's own load condition was true. Figures in percent of the",
        "group's clock cycles.",
        "",
        "Slice groups",
        "",
        *slice_table(groups),
        "",
        "Top groups",
        "",
        *top_table(groups),
        "",
        "Correlator per frame, whole frames inside the window: cycles, shifts (word_valid & ~clear), shortest",
        "and longest frame in shifts, shifts with frame_start | (|start_line) | running, and the main",
        "branch's words written per frame",
        "",
        *frame_table(frames),
    ]
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
