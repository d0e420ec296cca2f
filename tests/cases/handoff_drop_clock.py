#!/usr/bin/env python3
"""A copy of a handed-off SDC with one clock left out: the command that creates it goes, and every
command that names it."""

import re
import sys

source, clock, target = sys.argv[1:4]

commands, current = [], ""
for line in open(source):
    current += line
    if not line.rstrip("\n").endswith("\\"):
        commands.append(current)
        current = ""

named = re.compile(r"(\{|-name |\s)" + re.escape(clock) + r"(\}|\s|$)")
kept = [command for command in commands if not named.search(command)]
if len(kept) == len(commands):
    sys.exit(f"{source} names no clock {clock}")
open(target, "w").write("".join(kept))
print(f"left out {len(commands) - len(kept)} commands that name {clock}")
