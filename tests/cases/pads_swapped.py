#!/usr/bin/env python3
"""usage: tests/cases/pads_swapped.py DEF OUT [--pair SIGNAL SIGNAL]"""
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--pair", nargs=2, default=["ing_data[10]", "ing_data[11]"])
args = parser.parse_args()
text = Path(args.def_file).read_text()


# the pad instance on a port's net, with the DEF's escapes
def pad_of(signal):
    found = re.search(rf"^\s*- {re.escape(signal)} \( PIN {re.escape(signal)} \)(.*?);", text, re.M | re.S)
    pad = found and re.search(r"\( (\S+) pad \)", found[1])
    if not pad:
        raise SystemExit(f"no pad on the net {signal} in {args.def_file}")
    return pad[1]


def placement(name):
    found = list(re.finditer(rf"^(\s*- {re.escape(name)} \S+ \+ FIXED )(\( -?\d+ -?\d+ \) \w+)", text, re.M))
    if len(found) != 1:
        raise SystemExit(f"{name} is placed {len(found)} times in {args.def_file}, not once")
    return found[0]


# each pad trades its place with the other, and takes its bond pad along
first, second = (pad_of(signal) for signal in args.pair)
edits = []
for one, other in ((first, second), ("IO_BOND_" + first, "IO_BOND_" + second)):
    place_one, place_other = placement(one), placement(other)
    edits += [(place_one.span(2), place_other[2]), (place_other.span(2), place_one[2])]
for (start, end), value in sorted(edits, reverse=True):
    text = text[:start] + value + text[end:]
print(f"swapped the pads and bond pads of {args.pair[0]} and {args.pair[1]}")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
