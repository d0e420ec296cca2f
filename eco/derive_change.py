#!/usr/bin/env python3
"""Derive the slice ECO's change script from two gate-level netlists.

Usage: derive_change.py --base FINAL.v --new SYNTH.v --liberty LIB --out CHANGE.tcl

Both netlists are simulated with the same random values on every register output, macro output
and input port (scan_en and test_mode held at 0, the functional mode). A net of the new
synthesis whose values equal those of a net of the routed layout is taken from the layout; the
gates behind the rest are copied, for every register that is new or whose next state changed.
"""

import argparse
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1
FUNCTIONAL_ZERO = ("scan_en",)


def parse_liberty(path):
    cells = {}
    name = None
    pin = None
    depth = 0
    text = open(path).read()
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
        if match:
            name = match.group(1)
            cells[name] = {"functions": {}, "outputs": [], "sequential": False}
            continue
        if name is None:
            continue
        if re.match(r'(ff|latch|clock_gating_integrated_cell|statetable)\b', stripped):
            cells[name]["sequential"] = True
        match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', stripped)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
        if match and pin and match.group(1) == "output":
            cells[name]["outputs"].append(pin)
        match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
        if match and pin:
            cells[name]["functions"][pin] = match.group(1)
    return cells


def python_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return compile(text, expression, "eval")


def bits_of(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in split_top(expression[1:-1])]
        result = []
        for part in parts:
            result.extend(bits_of(part, widths))
        return result
    match = re.match(r"^(\d+)'[bh]([0-9a-fA-FxX]+)$", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(2), 2 if "'b" in expression else 16)
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
    name = expression
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        if char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def parse_netlist(path):
    text = open(path).read()
    widths = {}
    ports = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);", text, re.M):
        for name in names.split(","):
            name = normal(name)
            widths[name] = (int(high), int(low)) if high else None
            if kind != "wire":
                ports[name] = kind
    instances = {}
    body = text[text.index(";") + 1:]
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            if expression.strip() == "":
                continue
            bits = [normal(bit) for bit in bits_of(expression.replace("\\", "\\").strip(), widths_normal(widths))]
            pins[pin] = bits
        instances[normal(name)] = (master, pins)
    port_bits = []
    for name, kind in ports.items():
        for bit in bits_of(name, widths):
            port_bits.append((normal(bit), kind))
    return instances, port_bits


_width_cache = {}


def widths_normal(widths):
    key = id(widths)
    if key not in _width_cache:
        _width_cache[key] = {normal(name): value for name, value in widths.items()}
    return _width_cache[key]


def register_key(name):
    return re.sub(r"\$_.*$", "", name)


class Design:
    def __init__(self, path, cells, values):
        self.instances, self.ports = parse_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = cells.get(master, {"outputs": []})["outputs"]
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if pin in outputs or master.startswith("RM_") and pin.endswith(("DOUT",)):
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.value = {}
        self.source_of = {}
        for bit, kind in self.ports:
            if kind == "input":
                base = re.sub(r"\[.*", "", bit)
                self.value[bit] = 0 if base in FUNCTIONAL_ZERO else values(("port", bit))
                self.source_of[bit] = ("port", bit)
        self.value["1'b0"] = 0
        self.value["1'b1"] = MASK
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None or cell["sequential"] or master.startswith("RM_"):
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        if self.driver.get(bit, (None,))[0] == name:
                            key = ("register", register_key(name), pin) if cell and cell["sequential"] else ("macro", name, pin, index)
                            self.value[bit] = values(key)
                            self.source_of[bit] = key
            elif master in ("sg13g2_tiehi",):
                for bits in pins.values():
                    self.value[bits[0]] = MASK
            elif master in ("sg13g2_tielo",):
                for bits in pins.values():
                    self.value[bits[0]] = 0
        self.functions = {}
        sys.setrecursionlimit(100000)

    def evaluate(self, bit):
        if bit in self.value:
            return self.value[bit]
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            if net not in self.driver:
                self.value[net] = 0
                stack.pop()
                continue
            name, pin, _ = self.driver[net]
            master, pins = self.instances[name]
            missing = [pins[input_pin][0] for input_pin in pins if input_pin != pin and pins[input_pin][0] not in self.value
                       and input_pin in self.inputs_of(master, pin)]
            if missing:
                stack.extend(missing)
                continue
            function = self.function(master, pin)
            variables = {input_pin: self.value[pins[input_pin][0]] for input_pin in self.inputs_of(master, pin)}
            self.value[net] = eval(function, {"MASK": MASK, "v": variables}) & MASK
            stack.pop()
        return self.value[bit]

    def inputs_of(self, master, pin):
        return re.findall(r"[A-Za-z_]\w*", self.cells[master]["functions"][pin])

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = python_function(self.cells[master]["functions"][pin])
        return self.functions[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_lock_")
    parser.add_argument("--fanout", type=int, default=8)
    arguments = parser.parse_args()

    cells = parse_liberty(arguments.liberty)
    # Random values in segments of different bias. In the segments with a shared bit, every source
    # mostly takes the same value in a pattern, so that compares of two registers also come out
    # equal, which independent random values would almost never show.
    generator = random.Random(1)
    segment = WIDTH // 8
    shared = [generator.getrandbits(segment) for _ in range(3)]
    drawn = {}

    def biased(probability):
        value = 0
        for bit in range(segment):
            if generator.random() < probability:
                value |= 1 << bit
        return value

    def values(key):
        if key not in drawn:
            parts = [generator.getrandbits(segment), generator.getrandbits(segment), biased(0.1), biased(0.9),
                     shared[0], shared[1] ^ biased(0.03), shared[2] ^ biased(0.1), biased(0.02)]
            drawn[key] = sum(part << (index * segment) for index, part in enumerate(parts))
        return drawn[key]

    base = Design(arguments.base, cells, values)
    new = Design(arguments.new, cells, values)

    # Every net of the routed layout by its values, and by its complement. Of equal nets (a buffer
    # tree), the one with the fewest loads is taken.
    by_value = {}
    for net in list(base.driver) + [bit for bit, kind in base.ports if kind == "input"]:
        if net.startswith("clknet"):
            continue
        value = base.evaluate(net)
        known = by_value.get(value)
        if known is None or len(base.loads.get(net, [])) < len(base.loads.get(known, [])):
            by_value[value] = net

    # registers of the new synthesis, and the layout's flops by register name
    base_registers = {register_key(name): name for name, (master, _) in base.instances.items()
                      if cells.get(master, {}).get("sequential") and "D" in base.instances[name][1]}
    changed = []
    added = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not cells.get(master, {}).get("sequential") or "D" not in pins:
            continue
        key = register_key(name)
        if key not in base_registers:
            added.append(name)
            continue
        base_name = base_registers[key]
        if new.evaluate(pins["D"][0]) != base.evaluate(base.instances[base_name][1]["D"][0]):
            changed.append(name)

    # gates to copy: the cone of each changed or added register down to nets that the layout has
    copied = []
    new_nets = {}
    taken = {}

    def layout_net(net):
        if net in taken:
            return taken[net]
        value = new.evaluate(net)
        if net in new.source_of and new.source_of[net][0] == "register" and register_key(new.driver[net][0]) not in base_registers:
            result = ("new", arguments.prefix + "net_" + str(len(new_nets)))
            new_nets[net] = result[1]
            taken[net] = result
            return result
        if value in by_value:
            result = ("base", by_value[value])
        elif value == 0 or value == MASK:
            result = ("tie", "1" if value else "0")
        elif (MASK ^ value) in by_value:
            inverter = arguments.prefix + "inv_" + str(len(copied))
            output = arguments.prefix + "net_" + str(len(new_nets))
            new_nets[net] = output
            copied.append((inverter, "sg13g2_inv_1", {"A": ("base", by_value[MASK ^ value]), "Y": ("new", output)}))
            result = ("new", output)
        else:
            name, pin, _ = new.driver[net]
            master, pins = new.instances[name]
            output = arguments.prefix + "net_" + str(len(new_nets))
            new_nets[net] = output
            connections = {pin: ("new", output)}
            taken[net] = ("new", output)
            for input_pin in new.inputs_of(master, pin):
                connections[input_pin] = layout_net(pins[input_pin][0])
            copied.append((arguments.prefix + "gate_" + str(len(copied)), master, connections))
            result = ("new", output)
        taken[net] = result
        return result

    registers = []
    for name in added + changed:
        master, pins = new.instances[name]
        d_net = layout_net(pins["D"][0])
        registers.append((name, master, d_net, pins))

    # Layout nets that the new loads would take over the fanout limit drive them through buffers.
    new_loads = {}
    for index, (name, master, connections) in enumerate(copied):
        for pin, (kind, net) in connections.items():
            if kind == "base":
                new_loads.setdefault(net, []).append((index, pin))
    buffers = 0
    for net, loads in sorted(new_loads.items()):
        existing = len(base.loads.get(net, []))
        if existing + len(loads) <= arguments.fanout:
            continue
        if existing + 1 > arguments.fanout:
            sys.exit("no room on %s for a buffer: %d loads" % (net, existing))
        for start in range(0, len(loads), arguments.fanout):
            output = arguments.prefix + "net_" + str(len(new_nets))
            new_nets["buffer %d" % buffers] = output
            copied.append((arguments.prefix + "buffer_" + str(buffers), "sg13g2_buf_2",
                           {"A": ("base", net), "X": ("new", output)}))
            buffers += 1
            for index, pin in loads[start:start + arguments.fanout]:
                copied[index][2][pin] = ("new", output)

    with open(arguments.out, "w") as script:
        script.write("# Generated by eco/derive_change.py from the routed slice's netlist and the new RTL's\n")
        script.write("# synthesis; do not edit. The ECO stage sources it with every routed cell locked.\n\n")
        script.write("set eco_nets {%s}\n" % " ".join(sorted(set(new_nets.values()))))
        script.write("set eco_gates {\n")
        for name, master, connections in copied:
            pins = " ".join("%s {%s %s}" % (pin, kind, net) for pin, (kind, net) in sorted(connections.items()))
            script.write("  {%s %s {%s}}\n" % (name, master, pins))
        script.write("}\n")
        script.write("set eco_registers {\n")
        for name, master, (kind, net), pins in registers:
            output = new_nets.get(pins["Q"][0], "") if "Q" in pins else ""
            clock = pins["CLK"][0]
            clock_driver = new.driver.get(clock, ("", "", 0))[0]
            script.write("  {{%s} %s {%s %s} {%s} {%s} %s}\n" % (
                name, "added" if name in added else "changed", kind, net, output,
                register_key(clock_driver) if clock_driver else clock, master))
        script.write("}\n")
    print("registers added: %d, changed: %d, gates copied: %d, buffers: %d" % (len(added), len(changed), len(copied) - buffers, buffers))
    for name in added:
        print("  added   %s" % register_key(name))
    for name in changed:
        print("  changed %s" % register_key(name))


if __name__ == "__main__":
    main()
