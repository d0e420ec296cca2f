"""Reader of the flow's structural Verilog: ports, instances and the nets on their pins."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]]")


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def net_name(token):
    """An escaped name loses its backslash, so that it reads as the timer writes it."""
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # bit name: input or output
        self.buses = {}         # bus name: its bits, most significant first
        self.instances = {}     # name: (cell, {pin bit: net})


def read(path):
    """The modules of a netlist by name. Each bus pin of an instance is split into bits."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
        module = Module(body.group(1))
        statements = body.group(2).split(";")
        for statement in statements[1:]:
            words = TOKEN.findall(statement)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                width = None
                names = words[1:]
                if names[:1] == ["["]:
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in (net_name(word) for word in names if word != ","):
                    if words[0] == "wire":
                        continue
                    module.buses[name] = bits(name, width)
                    for bit in module.buses[name]:
                        module.ports[bit] = words[0]
            elif words[0] in ("assign",):
                raise ValueError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            else:
                cell, name = words[0], net_name(words[1])
                pins = {}
                rest = words[2:]
                position = 0
                while position < len(rest):
                    if rest[position] == "." and position + 2 < len(rest) and rest[position + 2] == "(":
                        pin = rest[position + 1]
                        depth, end = 1, position + 3
                        while depth:
                            depth += {"(": 1, ")": -1}.get(rest[end], 0)
                            end += 1
                        nets = [net_name(word) for word in rest[position + 3:end - 1] if word not in "{},"]
                        if any(word in ("[", "]", ":") or word.isdigit() for word in nets):
                            raise ValueError(f"{path}: {name}.{pin}: part selects are not read")
                        pins[pin] = nets
                        position = end
                    else:
                        position += 1
                module.instances[name] = (cell, pins)
        modules[module.name] = module
    return modules


def connections(module, widths):
    """Every instance pin bit and its net: {instance: (cell, {pin bit: net})}. widths gives the bus
    pins of cells that are modules or macros: {cell: {pin: [bits, most significant first]}}."""
    found = {}
    for name, (cell, pins) in module.instances.items():
        bound = {}
        for pin, nets in pins.items():
            if len(nets) == 1 and pin not in widths.get(cell, {}):
                bound[pin] = nets[0]
                continue
            names = widths.get(cell, {}).get(pin)
            if names is None or len(names) != len(nets):
                raise ValueError(f"{name}.{pin}: {len(nets)} nets on a pin of unknown width")
            bound.update(zip(names, nets))
        found[name] = (cell, bound)
    return found
