#!/usr/bin/env python3
"""usage: tests/cases/spare_reconnected.py DEF CHANGE OUT [--unlisted INSTANCE PIN NET]"""
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("change")
parser.add_argument("out")
parser.add_argument("--unlisted", nargs=3, metavar=("INSTANCE", "PIN", "NET"))
args = parser.parse_args()
text = Path(args.def_file).read_text()


def reconnect(instance, pin, net):
    global text
    connection = f" ( {instance} {pin} )"
    if text.count(connection) != 1:
        raise SystemExit(f"{connection.strip()} appears {text.count(connection)} times in {args.def_file}, not once")
    text = text.replace(connection, "", 1)
    head = re.compile(rf"^    - {re.escape(net)}(?= )", re.M)
    found = head.findall(text)
    if len(found) != 1:
        raise SystemExit(f"the net {net} appears {len(found)} times in {args.def_file}, not once")
    end = head.search(text).end()
    text = text[:end] + connection + text[end:]
    print(f"moved {instance}/{pin} onto {net}")


# the change list's reconnections, then one that it leaves out
for line in Path(args.change).read_text().splitlines():
    fields = line.split("#", 1)[0].split()
    if fields:
        reconnect(*fields[-3:])
if args.unlisted:
    reconnect(*args.unlisted)
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
