"""Reader of LEF macros: size, pins with their shapes and antenna data, obstructions."""

import re


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.antenna = {}       # keyword: [(value, layer)]
        self.shapes = []        # (layer, x0, y0, x1, y1)


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstructions = []  # (layer, x0, y0, x1, y1)


def read(path):
    macros = {}
    macro = pin = None
    in_obs = False
    layer = None
    for raw in open(path):
        line = raw.split("#", 1)[0].strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = macros.setdefault(words[1], Macro(words[1]))
        elif macro is None:
            continue
        elif key == "END" and len(words) > 1 and words[1] == macro.name:
            macro = None
        elif key == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = macro.pins.setdefault(words[1], Pin(words[1]))
        elif key == "OBS":
            in_obs, layer = True, None
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin.name:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and (pin is not None or in_obs):
            box = tuple(float(value) for value in words[-4:])
            (macro.obstructions if in_obs else pin.shapes).append((layer,) + box)
        elif pin is not None and key == "DIRECTION":
            pin.direction = words[1]
        elif pin is not None and key == "USE":
            pin.use = words[1]
        elif pin is not None and key.startswith("ANTENNA"):
            value = words[1] if len(words) > 1 else ""
            on = words[3] if len(words) > 3 and words[2] == "LAYER" else None
            pin.antenna.setdefault(key, []).append((value, on))
    return macros


def directions(paths):
    """{cell: {pin: INPUT, OUTPUT or INOUT}} of every macro in the files."""
    found = {}
    for path in paths:
        for name, macro in read(path).items():
            found[name] = {pin.name: pin.direction for pin in macro.pins.values()}
    return found


def layer_order(tech_lef):
    """Routing layers of the technology LEF, from the bottom up."""
    return re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\b", open(tech_lef).read(), re.M)
