#!/usr/bin/env python3
"""usage: tests/cases/spare_clock_broken.py DEF OUT"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from check_floorplan import KIT_LEFS, read_def, read_lefs  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
args = parser.parse_args()
text = Path(args.def_file).read_text()
design = read_def(args.def_file)
masters, _ = read_lefs(KIT_LEFS)


def once(pattern, what):
    found = list(re.finditer(pattern, text, re.M))
    if len(found) != 1:
        raise SystemExit(f"{what} appears {len(found)} times in {args.def_file}, not once")
    return found[0]


# spare_2's first flip-flop leaves its high tie for a clock leaf net
pin = "( spare_2_flop_0 CLK )"
once(re.escape(pin), pin)
drivers, loads = {}, defaultdict(list)
for net, pins in design["nets"].items():
    for instance, name in pins:
        master = design["components"].get(instance, {}).get("master")
        direction = masters.get(master, {}).get("pins", {}).get(name, {}).get("direction")
        if direction == "OUTPUT":
            drivers[net] = instance
        elif instance != "PIN":
            loads[net].append((instance, name))
leaves = sorted(net for net, pins in loads.items() if net in drivers and drivers[net].startswith("clkbuf_leaf")
                and all(name == "CLK" for _, name in pins) and len(pins) < 8)
if not leaves:
    raise SystemExit(f"no clock leaf net with room in {args.def_file}")
leaf = leaves[0]
text = text.replace(pin, "", 1)
net = once(r"^\s*- " + re.escape(leaf) + r" ", f"net {leaf}")
text = text[:net.end()] + pin + " " + text[net.end():]

# every clock tree buffer becomes an sg13g2_buf_1, which no spare's clock connection may load
text, swapped = re.subn(r"^(\s*- clkbuf_\S+ )sg13g2_buf_\d+ ", r"\1sg13g2_buf_1 ", text, flags=re.M)
if swapped == 0:
    raise SystemExit(f"no clock tree buffer in {args.def_file}")
print(f"moved spare_2_flop_0/CLK onto {leaf}, and made {swapped} clock tree buffers sg13g2_buf_1")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
