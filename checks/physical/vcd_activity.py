#!/usr/bin/env python3
"""Toggle density and duty of every net of one VCD scope, for set_power_activity."""

import argparse
import collections
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dotted path of the scope, such as tb.dut.u_slice1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = args.scope.split(".")
    path = []
    bits = collections.defaultdict(list)
    timescale_ns = None
    header = True
    timescale_words = []
    in_timescale = False

    state = {}
    toggles = collections.Counter()
    high = collections.Counter()
    since = {}
    time = None
    first = None

    with open(args.vcd) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if header:
                if in_timescale or words[0] == "$timescale":
                    timescale_words += [word for word in words if word not in ("$timescale", "$end")]
                    in_timescale = words[-1] != "$end"
                elif words[0] == "$scope":
                    path.append(words[2])
                elif words[0] == "$upscope":
                    path.pop()
                elif words[0] == "$var":
                    if path == wanted:
                        width = int(words[2])
                        code = words[3]
                        name = words[4].lstrip("\\")
                        if width == 1:
                            bits[code].append((name, 0))
                        else:
                            if len(words) < 7 or not words[5].startswith("["):
                                sys.exit(f"{args.vcd}: unparsed bus {line.strip()}")
                            msb, lsb = (int(value) for value in words[5].strip("[]").split(":"))
                            step = -1 if msb >= lsb else 1
                            for offset, index in enumerate(range(msb, lsb + step, step)):
                                bits[code].append((f"{name}[{index}]", offset))
                elif words[0] == "$enddefinitions":
                    header = False
                    text = "".join(timescale_words)
                    number = text.rstrip("abcdefghijklmnopqrstuvwxyz")
                    unit = text[len(number):]
                    if unit not in UNITS or not number.isdigit():
                        sys.exit(f"{args.vcd}: unparsed timescale {timescale_words}")
                    timescale_ns = int(number) * UNITS[unit]
                continue

            token = words[0]
            if token.startswith("#"):
                time = int(token[1:])
                if first is None:
                    first = time
                continue
            if token.startswith("$"):
                continue
            if token[0] in "bBrR":
                value, code = token[1:], words[1]
            else:
                value, code = token[0], token[1:]
            if code not in bits:
                continue
            width = max(offset for name, offset in bits[code]) + 1
            value = value.rjust(width, "0" if value[0] in "01" else value[0])
            for name, offset in bits[code]:
                bit = value[offset]
                old = state.get(name)
                if old == "1" and name in since:
                    high[name] += time - since[name]
                if old in ("0", "1") and bit in ("0", "1") and bit != old:
                    toggles[name] += 1
                state[name] = bit
                since[name] = time

    if header or time is None:
        sys.exit(f"{args.vcd}: no value changes")
    if not bits:
        sys.exit(f"{args.vcd}: no nets in scope {args.scope}")
    for name, bit in state.items():
        if bit == "1":
            high[name] += time - since[name]
    window = time - first
    if window <= 0:
        sys.exit(f"{args.vcd}: empty time window")

    window_ns = window * timescale_ns
    with open(args.out, "w") as out:
        out.write(f"# {args.vcd}, scope {args.scope}, {window_ns:.3f} ns: net, transitions per ns, duty\n")
        for name in sorted(state):
            duty = min(max(high[name] / window, 0.0), 1.0)
            out.write(f"{name} {toggles[name] / window_ns:.6g} {duty:.4f}\n")
    print(f"{len(state)} nets of {args.scope} over {window_ns:.1f} ns")


if __name__ == "__main__":
    main()
