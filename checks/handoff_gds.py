"""usage: klayout -zz -r checks/handoff_gds.py -rd gds=GDS -rd lef=LEF -rd top=NAME"""
import re
import sys

import pya


def fail(message):
    print(f"handoff_gds: FAIL: {message}")
    sys.exit(1)


size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.MULTILINE)
if not size:
    fail(f"{lef} gives no SIZE")
width, height = float(size[1]), float(size[2])

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"{gds} cannot be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{gds} has the top cells {', '.join(tops) or 'none'}, where {top} alone was expected")

# the seal ring lies on the die's edge, so the layout spans exactly the die
box = layout.top_cell().dbbox()
if (box.left, box.bottom) != (0, 0) or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    fail(f"{gds} spans {box}, where the abstract gives {width} by {height} um from the origin")
print(f"handoff_gds: PASS, {gds} holds {top} alone, {box.width()} by {box.height()} um as in {lef}")
