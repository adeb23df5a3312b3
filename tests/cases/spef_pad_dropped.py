#!/usr/bin/env python3
"""usage: tests/cases/spef_pad_dropped.py SPEF OUT

Writes a copy of a hand-off SPEF whose port nets have no capacitance on the pad cell's pad pin, as if its metal were
counted in the pad Liberty; checks/handoff_spef.py must fail on it."""
import re
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines(keepends=True)
dropped = 0
start = None
pad_node = None
port_net = False
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start, pad_node, port_net = number, None, False
    elif line.startswith("*P ") and start is not None:
        port_net = True
    elif line.startswith("*I ") and line.split()[1].endswith(":pad") and "*D sg13g2_IOPad" in line and port_net:
        pad_node = line.split()[1]
    elif pad_node and re.match(rf"\d+ {re.escape(pad_node)} \S+$", line.strip()):
        index, node, value = line.split()
        net, _, total = lines[start].split()
        lines[start] = f"{net} {_} {float(total) - float(value):.6g}\n"
        lines[number] = f"{index} {node} 0\n"
        dropped += 1
    elif line.startswith("*END"):
        start, pad_node, port_net = None, None, False
if dropped == 0:
    sys.exit(f"spef_pad_dropped: no pad cell's pad pin carries capacitance in {source}")
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("".join(lines))
print(f"spef_pad_dropped: {dropped} pad pins of {out} carry no capacitance")
