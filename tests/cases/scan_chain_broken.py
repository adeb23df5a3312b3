#!/usr/bin/env python3
"""usage: tests/cases/scan_chain_broken.py NETLIST OUT [--chain K] [--at N] [--skip]"""
import argparse
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--chain", type=int, default=2)
parser.add_argument("--at", type=int, default=1000)
parser.add_argument("--skip", action="store_true", help="bypass one flop instead of cutting the chain")
args = parser.parse_args()
text = open(args.netlist).read()

# scan data pins and buffers by the net that feeds them, and the pins of each instance
scan_in = {}
buffers = {}
pins = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.groups()
    pins[name] = (match, dict(PIN.findall(body)))
    if "SCD" in pins[name][1]:
        scan_in[pins[name][1]["SCD"]] = name
    elif master.startswith("sg13g2_dllrq"):
        scan_in[pins[name][1]["D"]] = name
    elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")):
        buffers.setdefault(pins[name][1]["A"], []).append(pins[name][1].get("X", pins[name][1].get("Y")))


# the next scan pin behind a net, through repair buffers, inverter pairs and hold delays
def next_on_chain(net):
    nets = [net]
    while nets:
        net = nets.pop()
        if net in scan_in:
            return scan_in[net]
        nets += buffers.get(net, [])
    raise SystemExit(f"chain {args.chain} ends early")

pad = next(name for name in pins if name.startswith(f"\\gen_ing_data[{args.chain}]."))
net = pins[pad][1]["p2c"]
name = None
for step in range(args.at):
    previous, name = name, next_on_chain(net)
    net = pins[name][1]["Q"]
if "SCD" not in pins[name][1] or previous is None:
    raise SystemExit(f"step {args.at} of chain {args.chain} is {name.strip()}, not a flop after another")

# a cut leaves the scan input open; a bypass feeds it from the flop before
match, connections = pins[name]
source = pins[previous][1].get("SCD", pins[previous][1].get("D")) if args.skip else ""
old = f".SCD({connections['SCD']})"
body = match.group(0).replace(old, f".SCD({source})")
print(f"{'bypassed the flop before' if args.skip else 'cut the scan input of'} {name.strip()}, "
      f"step {args.at} of chain {args.chain}")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text[:match.start()] + body + text[match.end():])
