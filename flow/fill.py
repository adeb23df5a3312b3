import multiprocessing
import resource
import time

import klayout.db as db

start = time.time()

input_path = globals().get("input")
output_path = globals().get("output")
workers = int(globals().get("threads") or 4)
if not input_path or not output_path:
    raise RuntimeError("fill.py: -rd input=... and -rd output=... are required")

layout = db.Layout()
layout.read(input_path)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def indexes(number, datatypes=None, skip=()):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype not in skip and (datatypes is None or info.datatype in datatypes):
            found.append(index)
    return found


def flat(index_list, box=None):
    region = db.Region()
    for index in index_list:
        if box is None:
            region.insert(top.begin_shapes_rec(index))
        else:
            region.insert(top.begin_shapes_rec_touching(index, box))
    return region


# layers

filler = 22
nofill = 23
metals = {8: "horizontal", 10: "vertical", 30: "horizontal", 50: "vertical", 67: "horizontal"}
names = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
feol_layers = [1, 5, 6, 7, 14, 28, 31, 32]
trans = 26
pwell_block = 46
no_metal_fill = 160
edge_seal = 39

# metal fill
metal_target = 0.40
metal_width = um(1.0)
metal_length = um(5.0)
metal_space = um(0.42)
metal_space_trans = um(1.0)
metal_space_block = um(1.0)

# front-end fill, an Activ square with a GatPoly bar beside it on a 6.0 x 4.02 um lattice.
# Activ fill is then 0.42 um apart (AFil.b) and GatPoly fill 0.82 um (GFil.c).
activ_size = um(3.6)
gatpoly_offset_x = um(4.1)
gatpoly_offset_y = um(0.2)
gatpoly_width = um(1.4)
gatpoly_height = um(3.2)
unit_pitch_x = um(6.0)
unit_pitch_y = um(4.02)
feol_space = um(1.2)
feol_space_pwell_block = um(1.6)

seal_margin = um(2.0)
tile_size = um(100.0)
halo = um(2.0)


# fill area inside the seal ring

seal = flat(indexes(edge_seal, datatypes=(0,))).merged()
inside = db.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    raise RuntimeError("fill.py: no seal ring (EdgeSeal) with an opening in the input")
fill_area = inside.sized(-seal_margin)


# keep-outs from the cell hierarchy

# Macros and pads keep metal fill off the layers they use. They and every other cell with device layers keep
# front-end fill off, except the seal ring, which the fill area already leaves out.
block_prefixes = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
metal_indexes = {number: indexes(number, skip=(filler,)) for number in metals}
device_indexes = [index for number in feol_layers for index in indexes(number, skip=(filler, nofill))]
seal_indexes = indexes(edge_seal)
has_devices = {}
used_metals = {}
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if any(not cell.bbox(index).empty() for index in seal_indexes):
        continue
    has_devices[cell_index] = any(not cell.bbox(index).empty() for index in device_indexes)
    if cell.name.startswith(block_prefixes):
        has_devices[cell_index] = True
        used_metals[cell_index] = [number for number in metals
                                   if any(not cell.bbox(index).empty() for index in metal_indexes[number])]

cell_boxes = db.Region()
metal_blocks = {number: db.Region() for number in metals}
for instance in top.each_inst():
    if has_devices.get(instance.cell_index):
        cell_boxes.insert(instance.bbox())
    for number in used_metals.get(instance.cell_index, []):
        metal_blocks[number].insert(instance.bbox())

top_level = db.Region()
for number in feol_layers:
    for index in indexes(number, skip=(nofill,)):
        top_level.insert(top.shapes(index))
feol_keepout = cell_boxes.merged().sized(feol_space) + top_level.sized(feol_space)
feol_keepout += flat(indexes(trans)).sized(feol_space)
feol_keepout += flat(indexes(pwell_block, datatypes=(21,))).sized(feol_space_pwell_block)
feol_keepout += flat(indexes(1, datatypes=(nofill,)) + indexes(5, datatypes=(nofill,)))
feol_keepout.merge()

metal_keepout = flat(indexes(trans)).sized(metal_space_trans)
metal_keepout += flat(indexes(no_metal_fill, datatypes=(0,))).sized(metal_space)
for number in metals:
    metal_blocks[number] = (metal_blocks[number].merged().sized(metal_space_block) + metal_keepout).merged()


# metal fill

def bands(tile, across_x):
    pitch = metal_length + metal_space
    region = db.Region()
    low, high = (tile.left, tile.right) if across_x else (tile.bottom, tile.top)
    for step in range(low // pitch - 1, high // pitch + 1):
        position = step * pitch + metal_length
        if across_x:
            region.insert(db.Box(position, tile.bottom, position + metal_space, tile.top))
        else:
            region.insert(db.Box(tile.left, position, tile.right, position + metal_space))
    return region


def spread(polygon):
    box = polygon.bbox()
    column = box.left // (metal_length + metal_space)
    row = box.bottom // (metal_length + metal_space)
    return ((column * 73856093) ^ (row * 19349663)) & 0xFFFFFFF


def metal_fill(tile, inner, near):
    result = {}
    for number, direction in metals.items():
        drawn = flat(metal_indexes[number], near)
        keep = drawn.sized(metal_space) + (metal_blocks[number] & db.Region(near))
        free = (fill_area & db.Region(inner)) - keep

        # strips along the routing direction cut to length, cut across only where wider than a piece
        horizontal = direction == "horizontal"
        pieces = free - bands(tile, horizontal)
        if horizontal:
            narrow = pieces.with_bbox_height(0, metal_length + 1, False)
            wide = pieces.with_bbox_height(0, metal_length + 1, True)
        else:
            narrow = pieces.with_bbox_width(0, metal_length + 1, False)
            wide = pieces.with_bbox_width(0, metal_length + 1, True)
        pieces = narrow + (wide - bands(tile, not horizontal))
        pieces = pieces.sized(-metal_width // 2).sized(metal_width // 2).merged()

        # up to the target density of the tile, spread evenly over it. A piece around a lone via or pin has a hole,
        # and is left out, because the shapes are passed on without holes.
        needed = metal_target * tile.area() - (flat(indexes(number, datatypes=(0,)), near) & db.Region(tile)).area()
        chosen = []
        for polygon in sorted(pieces.each(), key=spread):
            if needed <= 0:
                break
            if polygon.holes():
                continue
            chosen.append(polygon)
            needed -= polygon.area()

        # pieces of separate gaps can meet at a corner
        chosen = db.Region(chosen)
        errors = chosen.space_check(metal_space, False, db.Metrics.Euclidian)
        if not errors.is_empty():
            chosen = chosen.not_interacting(errors.polygons(1))

        # the opening leaves slanted ends and joined corners that can still be narrower than the fill's minimum
        # width (run 10: 1,631 such pieces), so those pieces are left out
        chosen = chosen.merged()
        thin = chosen.width_check(metal_width, False, db.Metrics.Euclidian)
        if not thin.is_empty():
            chosen = chosen.not_interacting(thin.polygons(1))

        result[number] = [shape_tuple(polygon) for polygon in chosen.each() if not polygon.holes()]
        if not (db.Region([to_polygon(item) for item in result[number]]) & keep).is_empty():
            raise RuntimeError(f"fill.py: fill on layer {number} comes within {metal_space * dbu} um of drawn shapes "
                               f"in the tile at {tile.left * dbu}, {tile.bottom * dbu}")
    return result


# front-end fill

def feol_fill(inner, near):
    free = (fill_area & db.Region(inner)) - (feol_keepout & db.Region(near))
    if free.is_empty():
        return {1: [], 5: []}
    activ = db.Region()
    gatpoly = db.Region()
    box = free.bbox()
    for column in range(box.left // unit_pitch_x, box.right // unit_pitch_x + 1):
        x = column * unit_pitch_x
        for row in range(box.bottom // unit_pitch_y, box.top // unit_pitch_y + 1):
            y = row * unit_pitch_y
            activ.insert(db.Box(x, y, x + activ_size, y + activ_size))
            gatpoly.insert(db.Box(x + gatpoly_offset_x, y + gatpoly_offset_y,
                                  x + gatpoly_offset_x + gatpoly_width, y + gatpoly_offset_y + gatpoly_height))
    return {1: [shape_tuple(polygon) for polygon in activ.inside(free).each()],
            5: [shape_tuple(polygon) for polygon in gatpoly.inside(free).each()]}


def shape_tuple(polygon):
    if polygon.is_box():
        box = polygon.bbox()
        return (box.left, box.bottom, box.right, box.top)
    return tuple((point.x, point.y) for point in polygon.each_point_hull())


def to_polygon(item):
    if isinstance(item[0], tuple):
        return db.Polygon([db.Point(*point) for point in item])
    return db.Polygon(db.Box(*item))


# tiles; each keeps half a spacing from its edges, so fill of neighbouring tiles never comes too close

def fill_tile(corners):
    tile = db.Box(*corners)
    near = tile.enlarged(halo, halo)
    result = metal_fill(tile, tile.enlarged(-metal_space // 2, -metal_space // 2), near)
    result.update(feol_fill(tile.enlarged(-feol_space // 2, -feol_space // 2), near))
    return result


die = top.bbox()
tiles = []
for x in range(die.left, die.right, tile_size):
    for y in range(die.bottom, die.top, tile_size):
        tiles.append((x, y, min(x + tile_size, die.right), min(y + tile_size, die.top)))

# fork keeps the loaded layout shared with the workers instead of reading it again
with multiprocessing.get_context("fork").Pool(workers) as pool:
    results = pool.map(fill_tile, tiles, chunksize=1)


# fill shapes go straight into the top cell

added = {}
for number in names:
    shapes = top.shapes(layout.layer(number, filler))
    count = 0
    area = 0
    for result in results:
        for item in result[number]:
            polygon = to_polygon(item)
            shapes.insert(polygon)
            count += 1
            area += polygon.area()
    added[number] = (count, area)

# no dates in the library and cell headers, so that the same layout gives the same bytes and checksum
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output_path, options)

for number, (count, area) in added.items():
    print(f"fill {names[number]}: {count} shapes, {area * dbu * dbu:.0f} um2, {100 * area / die.area():.2f}% of the die")
peak = max(resource.getrusage(resource.RUSAGE_SELF).ru_maxrss, resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss)
print(f"fill: {time.time() - start:.0f} s, {len(tiles)} tiles, {workers} workers, largest process {peak / 1024:.0f} MB")
