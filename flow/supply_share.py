#!/usr/bin/env python3
"""usage: flow/supply_share.py SIGNOFF_OUT DEF

Current that each side's core supply pad sends into the core ring, from sign-off's static drop analysis.
"""
import csv
import re
import sys
from pathlib import Path

SIDES = ("west", "south", "east", "north")
GAP = 5.0


def pads_of(def_file):
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pads = {}
    for match in re.finditer(r"- (pad_(vdd|vss)_(\w+)) \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
        pads[match[1]] = (match[3], float(match[4]) / units, float(match[5]) / units)
    missing = [f"pad_{net}_{side}" for net in ("vdd", "vss") for side in SIDES if f"pad_{net}_{side}" not in pads]
    if missing:
        sys.exit(f"supply_share: {def_file} lacks {', '.join(missing)}")
    return die, pads


# a line across the gap between the pad row and the core ring on each side, 5 um inside the pads' inner edge
def cuts(die, pads, depth=180.0):
    west = min(x for side, x, _ in pads.values() if side == "west") + depth + GAP
    south = min(y for side, _, y in pads.values() if side == "south") + depth + GAP
    east = die[2] - (west - die[0])
    north = die[3] - (south - die[1])
    return {"west": (0, west), "east": (0, east), "south": (1, south), "north": (1, north)}


def side_currents(csv_file, lines, span):
    found = dict.fromkeys(lines, 0.0)
    rows = 0
    with open(csv_file) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            sys.exit(f"supply_share: {csv_file} does not have the expected columns")
        for row in reader:
            rows += 1
            if row[0] != row[3]:
                continue
            first = (float(row[1]), float(row[2]))
            second = (float(row[4]), float(row[5]))
            for side, (axis, position) in lines.items():
                other = 1 - axis
                if min(first[axis], second[axis]) <= position < max(first[axis], second[axis]) and \
                        span[0] < first[other] < span[1]:
                    found[side] += abs(float(row[6]))
    if rows == 0:
        sys.exit(f"supply_share: {csv_file} has no segments")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[0])
    for net in ("VDD", "VSS"):
        if not (Path(sys.argv[1]) / "ir" / f"{net}.current.csv").is_file():
            sys.exit(f"supply_share: no {net}.current.csv in {sys.argv[1]}/ir")
    run, def_file = Path(sys.argv[1]), sys.argv[2]
    die, pads = pads_of(def_file)
    lines = cuts(die, pads)
    span = (lines["west"][1], lines["east"][1])
    print(f"Current into the core ring by side, from {run / 'ir'}")
    print()
    print(f"{'Side':8} {'VDD pad':16} {'mA':>7} {'share':>6}   {'VSS pad':16} {'mA':>7} {'share':>6}")
    totals = {}
    currents = {}
    for net in ("VDD", "VSS"):
        currents[net] = side_currents(run / "ir" / f"{net}.current.csv", lines, span)
        totals[net] = sum(currents[net].values())
        if totals[net] <= 0:
            sys.exit(f"supply_share: no current crosses into the {net} ring")
    for side in SIDES:
        vdd = currents["VDD"][side]
        vss = currents["VSS"][side]
        print(f"{side:8} {'pad_vdd_' + side:16} {vdd * 1e3:7.2f} {100 * vdd / totals['VDD']:5.1f}%   "
              f"{'pad_vss_' + side:16} {vss * 1e3:7.2f} {100 * vss / totals['VSS']:5.1f}%")
    print(f"{'total':8} {'':16} {totals['VDD'] * 1e3:7.2f} {'':6}   {'':16} {totals['VSS'] * 1e3:7.2f}")


if __name__ == "__main__":
    main()
