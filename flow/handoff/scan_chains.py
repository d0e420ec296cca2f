#!/usr/bin/env python3
"""Scan chains of a routed level, traced through its netlist from each scan_in port to its
scan_out port: flop by flop over the SCD pins, through buffers, delay cells, inverters and
lockup latches, and at the top through the slices' netlists. Each flop's SCE must reach scan_en,
and its clock pin the chain's test clock. The lengths are compared with the stitching reports."""

import argparse
import fnmatch
import json
import re
import sys

import lef
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stitching", required=True, help="the level's scan chain report")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("--scan-cell", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--max-length", type=int, required=True)
parser.add_argument("--slice-design")
parser.add_argument("--slice-netlist")
parser.add_argument("--slice-stitching")
parser.add_argument("--slice-chains", type=int)
parser.add_argument("--groups", nargs="*", default=[], help="owner of each test clock, test_clk[0] first")
parser.add_argument("--protocol", required=True, help="the level's test protocol, copied into the result")
parser.add_argument("--out", required=True)
args = parser.parse_args()

faults = []
cells = lef.directions(args.lef)

# bus pins of the macros, most significant bit first, as the netlist concatenates them
widths = {}
for cell, pins in cells.items():
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            widths.setdefault(cell, {}).setdefault(match.group(1), []).append((int(match.group(2)), pin))
widths = {cell: {bus: [pin for _, pin in sorted(bits, reverse=True)] for bus, bits in buses.items()}
          for cell, buses in widths.items()}


class Level:
    """Nets of one module: the instance pins on each net, and the net's driver."""

    def __init__(self, module, widths):
        self.module = module
        self.instances = netlist.connections(module, widths)
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = cells.get(cell, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"scan: no direction for pin {pin} of {cell} ({name})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in module.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)

    def cell(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)


def passes(cell):
    """Input and output pin of a cell that passes a scan bit on, and whether it inverts."""
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "A", "X", False
    if cell.startswith("sg13g2_inv"):
        return "A", "Y", True
    if re.match(r"sg13g2_dl[hl]", cell) and {"D", "Q"} <= set(cells.get(cell, {})):
        return "D", "Q", False
    return None


def forward(level, net, ends):
    """The ends reached from a net through cells that pass it on: (kind, where, inversions)."""
    found = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inverted = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if level.module.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for instance, pin in level.loads.get(net, []):
            cell = level.cell(instance)
            end = ends(cell, pin)
            if end:
                found.append((end, (instance, pin), inverted))
                continue
            through = passes(cell)
            if through and pin == through[0]:
                waiting.append((level.net(instance, through[1]), inverted + through[2]))
    return found


def backward(level, net, clock=False):
    """The ports that drive a net through cells that pass it on; for a clock also through clock
    gates and multiplexers. Anything else is named as the cell that stops the trace."""
    found, stops = set(), set()
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inverted = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        instance, pin = level.driver.get(net, (None, None))
        if instance is None:
            (found if pin else stops).add((pin or f"undriven {net}", inverted % 2))
            continue
        cell = level.cell(instance)
        through = passes(cell)
        if through and pin == through[1]:
            waiting.append((level.net(instance, through[0]), inverted + through[2]))
        elif clock and pin == "GCLK":
            waiting.append((level.net(instance, "CLK"), inverted))
        elif clock and cell.startswith("sg13g2_mux2") and pin == "X":
            waiting += [(level.net(instance, "A0"), inverted), (level.net(instance, "A1"), inverted)]
        else:
            stops.add((f"{instance} ({cell})", inverted % 2))
    return found, stops


def scan_flops(level):
    return sorted(name for name, (cell, _) in level.instances.items() if cell == args.scan_cell)


def trace(level, name, chains, inner=None):
    """Each chain of a level by its scan_in bit: flops in shift order, the scan_out bit and the
    places where the bit is inverted on the way. inner holds the chains of the slices, which a chain may pass through."""
    traced = {}

    def ends(cell, pin):
        if cell == args.scan_cell and pin == "SCD":
            return "flop"
        if inner and cell == args.slice_design and pin.startswith("scan_in["):
            return "slice"
        return None

    for index in range(chains):
        start = f"scan_in[{index}]"
        flops, inverted, passed = [], set(), []
        net = start
        while True:
            found = forward(level, net, ends)
            if len(found) != 1:
                faults.append(f"{name}: chain from {start} reaches {len(found)} ends after "
                              f"{len(flops)} flops, at {[where for _, where, _ in found][:4]}")
                break
            kind, where, inversions = found[0]
            if inversions % 2:
                inverted ^= {len(flops)}
            if kind == "port":
                traced[start] = {"scan_out": where, "flops": flops, "inverted": inverted, "slices": passed}
                break
            instance, pin = where
            if kind == "flop":
                if instance in flops:
                    faults.append(f"{name}: chain from {start} loops at {instance}")
                    break
                flops.append(instance)
                net = level.net(instance, "Q")
            else:
                chain = inner[pin]
                inverted ^= {len(flops) + position for position in chain["inverted"]}
                flops += [f"{instance}/{flop}" for flop in chain["flops"]]
                passed.append({"instance": instance, "scan_in": pin, "scan_out": chain["scan_out"]})
                net = level.net(instance, chain["scan_out"])
    return traced


def check_pins(level, name, flops, owner_clock):
    """SCE of every flop from scan_en; the ports that clock the flops, by flop."""
    clocks = {}
    for flop in flops:
        found, stops = backward(level, level.net(flop, "SCE"))
        if found != {("scan_en", 0)} or stops:
            faults.append(f"{name}: SCE of {flop} comes from {sorted(found | stops)}, not scan_en")
        found, stops = backward(level, level.net(flop, "CLK"), clock=True)
        if stops or any(inverted for _, inverted in found):
            faults.append(f"{name}: clock of {flop} comes from {sorted(found | stops)}")
        clocks[flop] = sorted(port for port, _ in found)
    return clocks


def stitching(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+)\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        elif line.strip():
            faults.append(f"{path}: unread line: {line.strip()[:80]}")
    return lengths


def compare(name, traced, path):
    lengths = stitching(path)
    for index in range(len(traced)):
        length = len(traced[f"scan_in[{index}]"]["flops"]) if f"scan_in[{index}]" in traced else None
        if lengths.get(index) != length:
            faults.append(f"{name}: chain {index} has {length} flops in the netlist and "
                          f"{lengths.get(index)} in {path}")
    extra = sorted(set(lengths) - set(range(len(traced))))
    if extra:
        faults.append(f"{name}: {path} lists chains {extra} that the netlist has not")


modules = netlist.read(args.netlist)
top = modules[args.design]
result = {"design": args.design, "scan_cell": args.scan_cell, "scan_enable": "scan_en", "chains": []}

slice_chains = None
if args.slice_netlist:
    inner = netlist.read(args.slice_netlist)[args.slice_design]
    slice_level = Level(inner, widths)
    slice_chains = trace(slice_level, args.slice_design, args.slice_chains)
    compare(args.slice_design, slice_chains, args.slice_stitching)
    slice_flops = [flop for chain in slice_chains.values() for flop in chain["flops"]]
    for flop, ports in check_pins(slice_level, args.slice_design, slice_flops, None).items():
        if ports != ["clk"]:
            faults.append(f"{args.slice_design}: {flop} is clocked from {ports}, not clk")
    if sorted(slice_flops) != scan_flops(slice_level):
        faults.append(f"{args.slice_design}: {len(scan_flops(slice_level))} scan flops, {len(set(slice_flops))} on chains")

level = Level(top, widths)
chains = trace(level, args.design, args.chains, slice_chains)
own = {key: chain for key, chain in chains.items() if not chain["slices"]}
compare(args.design, own, args.stitching)

own_flops = [flop for chain in own.values() for flop in chain["flops"]]
clocks = check_pins(level, args.design, own_flops, None)
slices = sorted({entry["instance"] for chain in chains.values() for entry in chain["slices"]})
for instance in slices:
    found, stops = backward(level, level.net(instance, "scan_en"))
    if found != {("scan_en", 0)} or stops:
        faults.append(f"{args.design}: scan_en of {instance} comes from {sorted(found | stops)}")
    found, stops = backward(level, level.net(instance, "clk"), clock=True)
    if stops:
        faults.append(f"{args.design}: clock of {instance} comes from {sorted(found | stops)}")
    clocks[instance] = sorted(port for port, _ in found)
covered = sorted(flop for chain in chains.values() for flop in chain["flops"] if "/" not in flop)
if covered != scan_flops(level):
    faults.append(f"{args.design}: {len(scan_flops(level))} scan flops, {len(covered)} on chains")

owners = {owner: f"test_clk[{group}]" for group, owner in enumerate(args.groups)}
for index in range(args.chains):
    start = f"scan_in[{index}]"
    if start not in chains:
        continue
    chain = chains[start]
    owner = chain["slices"][0]["instance"] if chain["slices"] else args.design
    if len(chain["slices"]) > 1 or any(flop.split("/")[0] != owner for flop in chain["flops"] if chain["slices"]):
        faults.append(f"{args.design}: chain {index} spans more than {owner}")
    sources = clocks[owner] if chain["slices"] else sorted({port for flop in chain["flops"] for port in clocks[flop]})
    entry = {"index": index, "owner": owner, "scan_in": start, "scan_out": chain["scan_out"],
             "length": len(chain["flops"]), "clock_ports": sources}
    if args.groups:
        tests = [port for port in sources if port.startswith("test_clk")]
        if tests != [owners.get(owner)]:
            faults.append(f"{args.design}: chain {index} of {owner} is clocked from {sources}, not {owners.get(owner)}")
        entry["group"] = args.groups.index(owner) if owner in owners else None
        entry["test_clock"] = owners.get(owner)
    else:
        entry["test_clock"] = sources[0] if len(sources) == 1 else None
    if chain["slices"]:
        entry["slice_scan_in"] = chain["slices"][0]["scan_in"]
        entry["slice_scan_out"] = chain["slices"][0]["scan_out"]
    # positions in the chain whose scan input is the inverse of the bit before; the length
    # stands for scan_out
    entry["inverted_inputs"] = sorted(chain["inverted"])
    if entry["length"] > args.max_length:
        faults.append(f"{args.design}: chain {index} holds {entry['length']} flops, over {args.max_length}")
    entry["flops"] = chain["flops"]
    result["chains"].append(entry)
if len(result["chains"]) != args.chains:
    faults.append(f"{args.design}: {len(result['chains'])} chains traced, not {args.chains}")

for chain in result["chains"]:
    print(f"chain {chain['index']:2d}  {chain['scan_in']:12s} {chain['scan_out']:13s} {chain['length']:4d} flops  "
          f"{chain['owner']:9s} {chain.get('test_clock')}")
for fault in faults:
    print(f"FAULT: {fault}")
if faults:
    sys.exit(f"scan: FAIL, {len(faults)} faults")
result["protocol"] = json.load(open(args.protocol))
json.dump(result, open(args.out, "w"), indent=1)
print(f"scan: {len(result['chains'])} chains, {sum(chain['length'] for chain in result['chains'])} flops")
