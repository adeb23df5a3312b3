#!/usr/bin/env python3
"""usage: checks/base_layers_xor.py RELEASE_GDS CHANGED_GDS [--out REPORT] [--threads N]

Compares two GDS files flat, layer by layer and datatype by datatype, fill included, on every layer but those that a
metal-only change may alter (Metal1 to Metal5 and Via1 to Via4), and fails on any difference."""
import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

# Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
CHANGEABLE = {8, 19, 10, 29, 30, 49, 50, 66, 67}


def fail(message):
    print(f"base_layers_xor: FAIL: {message}")
    sys.exit(1)


def load(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} cannot be read: missing or empty")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


MASK_NAMES = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
              67: "Metal5"}
MASK_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]


def xor_count(release, changed, release_index, changed_index, threads):
    processor = db.TilingProcessor()
    processor.dbu = release.dbu
    processor.tile_size(500.0, 500.0)
    processor.threads = threads
    if release_index is None:
        processor.input("a", db.Region())
    else:
        processor.input("a", release.top_cell().begin_shapes_rec(release_index))
    if changed_index is None:
        processor.input("b", db.Region())
    else:
        processor.input("b", changed.top_cell().begin_shapes_rec(changed_index))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, (a ^ b) & _tile)")
    processor.execute("base layer XOR")
    return difference.merged()


def texts(layout, index):
    if index is None:
        return set()
    found = set()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", type=Path)
    parser.add_argument("changed", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    release = load(args.release)
    changed = load(args.changed)
    if release.dbu != changed.dbu:
        fail(f"database units differ: {release.dbu} and {changed.dbu}")
    if release.top_cell().name != changed.top_cell().name:
        fail(f"top cells differ: {release.top_cell().name} and {changed.top_cell().name}")

    release_layers = layer_map(release)
    changed_layers = layer_map(changed)
    compared = sorted(key for key in set(release_layers) | set(changed_layers) if key[0] not in CHANGEABLE)
    if not compared:
        fail("no layer to compare")

    rows = []
    failures = []
    for key in compared:
        release_index = release_layers.get(key)
        changed_index = changed_layers.get(key)
        difference = xor_count(release, changed, release_index, changed_index, args.threads)
        text_difference = texts(release, release_index) ^ texts(changed, changed_index)
        name = f"{key[0]}/{key[1]}"
        rows.append((name, difference.count(), difference.area() * release.dbu ** 2, len(text_difference)))
        if not difference.is_empty():
            box = difference.bbox()
            failures.append(f"layer {name} differs in {difference.count()} polygons "
                            f"({difference.area() * release.dbu ** 2:.3f} um2), first within "
                            f"({box.left * release.dbu:.3f}, {box.bottom * release.dbu:.3f}) to "
                            f"({box.right * release.dbu:.3f}, {box.top * release.dbu:.3f}) um")
        if text_difference:
            failures.append(f"layer {name} differs in {len(text_difference)} labels")

    lines = [f"base layer XOR of {args.release} and {args.changed}, flat, fill included",
             f"layers left out: {', '.join(str(number) for number in sorted(CHANGEABLE))} (all datatypes)",
             "", f"{'layer':>8} {'polygons':>9} {'area um2':>10} {'labels':>7}"]
    lines += [f"{name:>8} {count:>9} {area:>10.3f} {labels:>7}" for name, count, area, labels in rows]
    lines += ["", f"{len(compared)} layers compared in {time.time() - start:.0f} s"]

    # the layers that the change may alter, compared for the record of the masks it needs
    masks = {}
    metal_rows = []
    for key in sorted(key for key in set(release_layers) | set(changed_layers) if key[0] in CHANGEABLE):
        difference = xor_count(release, changed, release_layers.get(key), changed_layers.get(key), args.threads)
        metal_rows.append((f"{key[0]}/{key[1]}", difference.count(), difference.area() * release.dbu ** 2))
        if not difference.is_empty():
            masks.setdefault(MASK_NAMES.get(key[0], str(key[0])), 0)
            masks[MASK_NAMES.get(key[0], str(key[0]))] += difference.count()
    lines += ["", "layers the change may alter, for the record of its masks (not judged)",
              f"{'layer':>8} {'polygons':>9} {'area um2':>10}"]
    lines += [f"{name:>8} {count:>9} {area:>10.3f}" for name, count, area in metal_rows]
    changed_masks = [name for name in MASK_ORDER if name in masks]
    lines += [f"mask layers that differ: {', '.join(changed_masks) or 'none'} "
              f"({len(changed_masks)} of {len(MASK_ORDER)})"]
    lines += [f"FAIL: {failure}" for failure in failures] or ["PASS: no difference"]
    report = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(report)
    print(report, end="")
    if failures:
        fail(failures[0])


if __name__ == "__main__":
    main()
