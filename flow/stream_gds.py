import sys

import pya

# run by klayout -zz -r, with def_file, lefs, layer_map, cells and output given by -rd
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# each abstract from the LEF is replaced by the cell's drawn layout
macros = set()
for path in lefdef.lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
used = {layout.cell(index).name for index in top.called_cells()}
missing = used & macros
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in missing:
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            missing.discard(cell.name)

if missing:
    print(f"stream_gds: no layout for {len(missing)} cells, among them {', '.join(sorted(missing)[:5])}")
    sys.exit(1)

layout.write(output)
print(f"stream_gds: wrote {output}, top cell {top.name}")
