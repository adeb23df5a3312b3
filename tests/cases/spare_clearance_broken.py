#!/usr/bin/env python3
"""usage: tests/cases/spare_clearance_broken.py DEF OUT"""
import argparse
import os
import re
from pathlib import Path

CELL_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
NET = "_00001_"
TARGETS = [("spare_0_inv_0", "Y"), ("spare_1_nand2_0", "A")]

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
args = parser.parse_args()
text = Path(args.def_file).read_text()
lef = Path(os.path.expandvars(CELL_LEF)).read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    raise SystemExit(f"no UNITS in {args.def_file}")
units = int(units[1])


def pin_box(instance, pin):
    found = re.findall(rf"^\s*- {instance} (\w+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (N|FS) ;", text, re.M)
    if len(found) != 1:
        raise SystemExit(f"{instance} placed N or FS appears {len(found)} times in {args.def_file}, not once")
    master, x, y, orient = found[0]
    macro = re.search(rf"^MACRO {master}\n(.*?)^END {master}\n", lef, re.M | re.S)
    height = float(re.search(r"SIZE \S+ BY (\S+) ;", macro[1])[1])
    rects = re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", re.search(rf"PIN {pin}\n(.*?)END {pin}\n", macro[1], re.S)[1])
    if len(rects) != 1:
        raise SystemExit(f"{master}/{pin} has {len(rects)} rectangles, not one")
    x0, y0, x1, y1 = (float(value) for value in rects[0])
    if orient == "FS":
        y0, y1 = height - y1, height - y0
    return [round(value * units) for value in (int(x) / units + x0, int(y) / units + y0, int(x) / units + x1, int(y) / units + y1)]


# horizontal Metal2 wires of an ordinary signal net across the middle of each pin, whose ends, extended by half
# the 0.2 um wire width, meet the pin's sides, so that neighbouring pins stay clear
wires = []
for instance, pin in TARGETS:
    x0, y0, x1, y1 = pin_box(instance, pin)
    middle = (y0 + y1) // 2 // 10 * 10
    half = units // 10
    wires.append(f"      NEW Metal2 ( {x0 + half} {middle} ) ( {x1 - half} * )\n")
head = re.compile(rf"^    - {NET} \([^;]*?\n      \+ ROUTED [^\n]*\n", re.M | re.S)
found = head.findall(text)
if len(found) != 1:
    raise SystemExit(f"the routed net {NET} appears {len(found)} times in {args.def_file}, not once")
start = head.search(text)
text = text[:start.end()] + "".join(wires) + text[start.end():]
print(f"added Metal2 wires of {NET} across {' and '.join(f'{instance}/{pin}' for instance, pin in TARGETS)}")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
