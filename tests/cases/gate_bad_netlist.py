#!/usr/bin/env python3
"""Broken copies of the block's simulation netlists, one per gate-level check."""

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"gate_bad_netlist.py: {message}")


def instance(text, name):
    """Start and end of the statement of an instance, by its netlist name."""
    match = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        fail(f"no instance {name.strip()}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        fail(f"no pin {pin} in '{statement[:80]}'")
    return match


def netlist_name(report_name):
    """Instance name as a stitching report gives it, in the netlist's escaped form."""
    plain = report_name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else "\\" + plain + " "


def chain_flops(report, chain):
    flops = []
    current = None
    for line in open(report):
        header = re.match(r"^chain (\d+) ", line)
        if header:
            current = int(header.group(1))
        elif current == chain and line.strip():
            flops.append(line.strip())
    if not flops:
        fail(f"no chain {chain} in {report}")
    return flops


def renamed_slice(slice_text, new_name):
    text, count = re.subn(r"^module hsw_slice\b", f"module {new_name}", slice_text, flags=re.M)
    if count != 1:
        fail("no module hsw_slice in the slice netlist")
    return text


def use_master(top_text, instance_name, master):
    text, count = re.subn(r"^(\s*)hsw_slice(\s+" + instance_name + r"\s*\()", r"\g<1>" + master + r"\2",
                          top_text, flags=re.M)
    if count != 1:
        fail(f"no hsw_slice {instance_name} in the top netlist")
    return text


def broken_chain(top, part, report):
    """Two scan inputs swapped at the top and two inside one slice chain."""
    # scan_in[22] and scan_in[23] of the top swapped where they enter u_slice1
    start, end = instance(top, "u_slice1")
    statement = top[start:end]
    bus = re.search(r"\.scan_in\(\{([^}]*)\}\)", statement)
    if not bus:
        fail("u_slice1 has no scan_in bus")
    nets = [n.strip() for n in bus.group(1).split(",")]
    if len(nets) != 13:
        fail(f"u_slice1's scan_in has {len(nets)} bits")
    entering = nets[-2:]
    nets[-1], nets[-2] = nets[-2], nets[-1]
    statement = statement[:bus.start(1)] + ", ".join(nets) + statement[bus.end(1):]
    top = top[:start] + statement + top[end:]

    # flops 60 and 120 of slice chain 5 take each other's scan input
    flops = chain_flops(report, 5)
    first, second = netlist_name(flops[59]), netlist_name(flops[119])
    spans = sorted([instance(part, first), instance(part, second)])
    texts = [part[s:e] for s, e in spans]
    nets = [pin_net(t, "SCD").group(1) for t in texts]
    swapped = [re.sub(r"\.SCD\([^()]*\)", lambda _, net=nets[1 - i]: f".SCD({net})", t) for i, t in enumerate(texts)]
    part = part[:spans[0][0]] + swapped[0] + part[spans[0][1]:spans[1][0]] + swapped[1] + part[spans[1][1]:]
    print(f"broken_chain: {' and '.join(entering)} swapped at u_slice1, scan inputs of flops 60 and 120 "
          f"of slice chain 5 swapped")
    return top, part, None


def stuck_bit(top, part):
    """Port B read data bit 5 of u_slice2.u_sram_div.u_ram stuck at 0."""
    case = renamed_slice(part, "hsw_slice_case")
    start, end = instance(case, "\\u_sram_div.u_ram ")
    statement = case[start:end]
    bus = re.search(r"\.B_DOUT\(\{([^}]*)\}\)", statement)
    if not bus:
        fail("u_sram_div.u_ram has no B_DOUT bus")
    nets = [n.strip() for n in bus.group(1).split(",")]
    if len(nets) != 16:
        fail(f"B_DOUT has {len(nets)} bits")
    net = nets[15 - 5]
    nets[15 - 5] = "case_open_dout_5"
    statement = statement[:bus.start(1)] + ", ".join(nets) + statement[bus.end(1):]
    tie = f" sg13g2_tielo case_stuck_tie (.L_LO({net}));\n wire case_open_dout_5;\n"
    case = case[:start] + "\n" + tie + statement + case[end:]
    print(f"stuck_bit: B_DOUT[5] of u_sram_div.u_ram in u_slice2 (net {net}) stuck at 0")
    return use_master(top, "u_slice2", "hsw_slice_case"), part, case


def open_reset(top, part):
    """The fr_valid flop of u_slice2 with its reset pin tied inactive."""
    case = renamed_slice(part, "hsw_slice_case")
    names = re.findall(r"^\s*sg13g2_sdfrbpq_\d+\s+(\\u_egress\.fr_valid\$\S*)\s", case, re.M)
    if len(names) != 1:
        fail(f"expected one fr_valid flop in u_egress, found {len(names)}")
    start, end = instance(case, names[0] + " ")
    statement = case[start:end]
    net = pin_net(statement, "RESET_B").group(1)
    statement = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement)
    case = case[:start] + statement + case[end:]
    print(f"open_reset: {names[0]} in u_slice2 with RESET_B tied high instead of {net}")
    return use_master(top, "u_slice2", "hsw_slice_case"), part, case


def broken_occ(top, part):
    """The core pulse gate of the clock controller held open, and its core muxes 1 and 2 on
    each other's test clock."""
    names = re.findall(r"^\s*sg13g2_dfrbpq_\d+\s+(\\u_occ\.core_pulse_second\$\S*)\s", top, re.M)
    if len(names) != 1:
        fail(f"expected one core_pulse_second flop in u_occ, found {len(names)}")
    start, end = instance(top, names[0] + " ")
    statement = top[start:end]
    net = pin_net(statement, "D").group(1)
    statement = re.sub(r"\.D\([^()]*\)", ".D(1'b0)", statement)
    top = top[:start] + statement + top[end:]

    spans = [instance(top, f"\\u_occ.u_mux_core{n}.u_mux ") for n in (1, 2)]
    texts = [top[s:e] for s, e in spans]
    clocks = [pin_net(t, "A1").group(1) for t in texts]
    swapped = [re.sub(r"\.A1\([^()]*\)", lambda _, c=clocks[1 - i]: f".A1({c})", t) for i, t in enumerate(texts)]
    (s0, e0), (s1, e1) = spans
    if s1 < s0:
        fail("core muxes out of order")
    top = top[:s0] + swapped[0] + top[e0:s1] + swapped[1] + top[e1:]
    print(f"broken_occ: {names[0]} with D tied low instead of {net}; "
          f"core muxes 1 and 2 take {clocks[1]} and {clocks[0]}")
    return top, part, None


ENABLE_PINS = ("A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN")
OUTPUT_PINS = ("X", "Y")


def cells(text):
    """Master, name, pin connections and span of every instance statement."""
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        found.append((match.group(1), match.group(2), pins, match.span()))
    return found


def free_enables(top, part):
    """Every SRAM enable pin of the slice freed of test_mode: in the gates up to eight deep in front of each pin,
    each input on test_mode's buffer tree tied to the value that it has outside test mode."""
    instances = cells(part)
    drivers = {}
    for master, name, pins, span in instances:
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (master, name, pins, span)

    # test_mode and the nets behind its buffers and inverters, with their sense
    sense = {"test_mode": 1}
    grown = True
    while grown:
        grown = False
        for master, name, pins, span in instances:
            inverts = re.fullmatch(r"sg13g2_inv_\d+", master)
            if not (inverts or re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", master)):
                continue
            source, out = pins.get("A"), pins.get("Y" if inverts else "X")
            if source in sense and out and out not in sense:
                sense[out] = 1 - sense[source] if inverts else sense[source]
                grown = True

    ties = {}
    for master, name, pins, span in instances:
        if master != "RM_IHPSG13_2P_512x16_c2_bm_bist":
            continue
        for enable in ENABLE_PINS:
            found = 0
            front = [pins[enable]]
            for _ in range(8):
                behind = []
                for net in front:
                    if net not in drivers or net in sense:
                        continue
                    cell = drivers[net]
                    for pin, source in cell[2].items():
                        if pin in OUTPUT_PINS:
                            continue
                        if source in sense:
                            ties.setdefault(cell[1], {})[pin] = "1'b1" if sense[source] == 0 else "1'b0"
                            found += 1
                        else:
                            behind.append(source)
                front = behind
            if not found:
                fail(f"no input from test_mode in front of {name.strip()}/{enable}")

    edits = sorted(((span, name, ties[name]) for master, name, pins, span in instances if name in ties), reverse=True)
    for (start, end), name, tied in edits:
        statement = part[start:end]
        for pin, value in tied.items():
            statement = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", statement)
        part = part[:start] + statement + part[end:]
    print(f"free_enables: {sum(len(t) for t in ties.values())} inputs from test_mode tied inactive in "
          f"{len(ties)} cells in front of the SRAM enable pins")
    return top, part, None


def unknown_cell(top, part, report):
    """One inverter of the slice under a master that no model file has, and the slice's chain
    report short of one flop."""
    part, count = re.subn(r"^(\s*)sg13g2_inv_1(\s)", r"\1sg13g2_inv_unknown\2", part, count=1, flags=re.M)
    if count != 1:
        fail("no sg13g2_inv_1 in the slice netlist")
    lines = open(report).read().splitlines(keepends=True)
    flops = [i for i, line in enumerate(lines) if line.startswith("  ")]
    if len(flops) < 100:
        fail(f"{report} lists only {len(flops)} flops")
    removed = lines.pop(flops[99]).strip()
    print(f"unknown_cell: one sg13g2_inv_1 renamed sg13g2_inv_unknown; {removed} left out of the chain report")
    return top, part, "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=["broken_chain", "stuck_bit", "open_reset", "broken_occ", "free_enables", "unknown_cell"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--out", required=True, help="folder of the broken copies")
    args = parser.parse_args()

    top = open(args.top).read()
    part = open(args.slice).read()
    if args.case == "broken_chain":
        top, part, case = broken_chain(top, part, args.slice_chains)
    elif args.case == "stuck_bit":
        top, part, case = stuck_bit(top, part)
    elif args.case == "open_reset":
        top, part, case = open_reset(top, part)
    elif args.case == "broken_occ":
        top, part, case = broken_occ(top, part)
    elif args.case == "free_enables":
        top, part, case = free_enables(top, part)
    else:
        top, part, report = unknown_cell(top, part, args.slice_chains)

    os.makedirs(args.out, exist_ok=True)
    header = f"// broken copy for the gate-level case {args.case}, by tests/cases/gate_bad_netlist.py\n"
    if args.case == "unknown_cell":
        files = (("hsw_slice.v", header + part), ("slice_chains.txt", report))
    else:
        files = (("hsw_top.v", header + top), ("hsw_slice.v", header + part), ("hsw_slice_case.v", header + (case or "")))
    for name, text in files:
        with open(os.path.join(args.out, name), "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
