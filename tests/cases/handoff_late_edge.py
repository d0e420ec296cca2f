#!/usr/bin/env python3
"""A copy of a test protocol whose last test clock rises 5 ns later than the constraints say."""

import json
import sys

source, target = sys.argv[1:3]
protocol = json.load(open(source))
clock = list(protocol["test_clocks"])[-1]
protocol["test_clocks"][clock] = [edge + 5.0 for edge in protocol["test_clocks"][clock]]
json.dump(protocol, open(target, "w"), indent=1)
print(f"{clock} rises at {protocol['test_clocks'][clock][0]} ns")
