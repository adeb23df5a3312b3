#!/usr/bin/env python3
"""usage: tests/cases/spares_broken.py DEF OUT"""
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
args = parser.parse_args()
text = Path(args.def_file).read_text()

# spare_0's first NAND2 input leaves its tie net for the core reset input's net
pin = "( spare_0_nand2_0 A )"
if text.count(pin) != 1:
    raise SystemExit(f"{pin} appears {text.count(pin)} times in {args.def_file}, not once")
text = text.replace(pin, "", 1)
reset = re.search(r"^(\s*- rst_n \( PIN rst_n \))", text, re.M)
if not reset:
    raise SystemExit(f"no net rst_n in {args.def_file}")
text = text[:reset.end()] + " " + pin + text[reset.end():]

# spare_1 loses a flip-flop
component = re.search(r"^\s*- spare_1_flop_0 .*?;\n", text, re.M | re.S)
if not component:
    raise SystemExit(f"no spare_1_flop_0 in {args.def_file}")
text = text[:component.start()] + text[component.end():]
text = re.sub(r"COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found[1]) - 1} ;", text, count=1)
text = re.sub(r" \( spare_1_flop_0 \w+ \)", "", text)
print("moved spare_0_nand2_0/A onto rst_n and removed spare_1_flop_0")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
