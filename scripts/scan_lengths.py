#!/usr/bin/env python3
import re
import sys

lengths = {}
with open(sys.argv[1]) as log:
    for line in log:
        match = re.search(r"chain (\d+): (\d+) flops of \S+, last .*, reaches scan_out", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))

if sorted(lengths) != list(range(8)):
    sys.exit(f"scan shift: chains {sorted(lengths)} reach their outputs, eight are needed")

print(" ".join(f"+chain{index}={lengths[index]}" for index in range(8)))
