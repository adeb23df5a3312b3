#!/usr/bin/env python3
"""usage: tests/cases/model_async_arc.py MODEL OUT [--pin rst_n] [--clock core_clk]

Writes a copy of a hand-off timing model with a setup arc on an asynchronous pin, copied from the setup arc of
ing_soc; checks/handoff_arcs.py must fail on it."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("out")
parser.add_argument("--pin", default="rst_n")
parser.add_argument("--clock", default="core_clk")
args = parser.parse_args()
text = Path(args.model).read_text()


# the text of a group from its header to its closing brace
def group(header, start=0):
    found = text.find(header, start)
    if found < 0:
        sys.exit(f"model_async_arc: no '{header}' in {args.model}")
    depth = 0
    for index in range(text.index("{", found), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return found, index + 1
    sys.exit(f"model_async_arc: '{header}' does not close in {args.model}")


source_start, source_end = group('pin("ing_soc")')
setup = re.search(r"\n(\s*timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : setup_rising;.*?\n\s*\}\n\s*\})",
                  text[source_start:source_end], re.S)
if not setup:
    sys.exit(f"model_async_arc: ing_soc has no setup arc in {args.model}")
arc = re.sub(r'related_pin : "\w+"', f'related_pin : "{args.clock}"', setup[1])
target_start, target_end = group(f'pin("{args.pin}")')
closing = text.rindex("}", target_start, target_end)
text = text[:closing] + "  " + arc.strip() + "\n    " + text[closing:]
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
print(f"model_async_arc: {args.out} has a setup arc on {args.pin} from {args.clock}")
