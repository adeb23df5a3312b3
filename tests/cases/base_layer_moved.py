#!/usr/bin/env python3
"""usage: tests/cases/base_layer_moved.py GDS OUT

Moves one Activ fill square (1/22) of the top cell by 0.5 um, so checks/base_layers_xor.py must fail on layer 1/22."""
import sys

import klayout.db as db

source, out = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
shapes = top.shapes(layout.layer(1, 22))
if shapes.is_empty():
    raise SystemExit(f"no Activ fill in the top cell of {source}")
shape = next(iter(shapes.each()))
moved = shape.polygon.moved(db.DVector(0.5, 0.0).to_itype(layout.dbu))
print(f"base_layer_moved: Activ fill at {shape.dbbox()} moved 0.5 um right")
shape.polygon = moved
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
