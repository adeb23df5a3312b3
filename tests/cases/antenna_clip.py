"""usage: klayout -zz -r tests/cases/antenna_clip.py -rd gds=GDS -rd out=OUT

Writes a 200 um square of the core of a routed GDS as its own top cell, 'clip'. The cut leaves gates whose nets keep
their metal but lose the driver that joined them outside the square, so checks/antenna_strict.py must fail on it."""
import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
box = db.DBox(1300.0, 1300.0, 1500.0, 1500.0).to_itype(layout.dbu)
clip = layout.clip(top.cell_index(), box)
layout.cell(clip).name = "clip"
options = db.SaveLayoutOptions()
options.add_cell(clip)
layout.write(out, options)
print(f"antenna_clip: {out} holds {box.to_dtype(layout.dbu)} of {gds}")
