#!/usr/bin/env python3
"""usage: tests/cases/diode_joined.py METAL_DIR --def SPLICED_DEF --lef CELL_LEF

Checks a metal route that joined spare diodes: each diode sits on its net in the spliced DEF, nearer a gate input
that the route's antenna report found violated than the net's driver, with its group's four tie nets rerouted, and
the route's last antenna report and its summary clean."""
import argparse
import glob
import os
import re
import sys


def fail(message):
    print(f"diode_joined: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_lef(path):
    sizes, outputs = {}, {}
    macro = pin = None
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            macro, pin = fields[1], None
            outputs[macro] = set()
        elif macro and fields[:1] == ["SIZE"]:
            sizes[macro] = (float(fields[1]), float(fields[3]))
        elif macro and fields[:1] == ["PIN"]:
            pin = fields[1]
        elif macro and pin and fields[:2] == ["DIRECTION", "OUTPUT"]:
            outputs[macro].add(pin)
    if not sizes:
        fail(f"{path} holds no MACRO with a SIZE")
    return sizes, outputs


def read_def(path, sizes):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not nets:
        fail(f"{path} lacks its UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))
    centres, masters = {}, {}
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master = match.group(1), match.group(2)
            width, height = sizes.get(master, (0.0, 0.0))
            masters[name] = master
            centres[name] = (int(match.group(3)) / scale + width / 2, int(match.group(4)) / scale + height / 2)
    connections = {}
    for entry in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
        name, rest = entry.split(None, 1) if len(entry.split(None, 1)) == 2 else (entry.strip(), "")
        head = re.split(r"\s\+\s|;", rest, maxsplit=1)[0]
        connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return centres, masters, connections


def distance(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def violated_pins(paths):
    pins = {}
    for path in paths:
        net = pin = None
        for line in read_text(path).splitlines():
            match = re.match(r"Net:\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = re.match(r"\s*Pin:\s+(\S+)", line)
            if match:
                pin = match.group(1)
            if "(VIOLATED)" in line:
                if net is None or pin is None:
                    fail(f"{path}: a violation before any net or pin")
                pins.setdefault(net, set()).add(pin)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("metal_dir")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()
    work = arguments.metal_dir

    summary = dict(line.split(": ", 1) for line in read_text(f"{work}/route.rpt").splitlines() if ": " in line)
    for key in ("spare diodes joined", "nets rerouted", "antenna violations on the changed nets"):
        if key not in summary:
            fail(f"{work}/route.rpt has no line '{key}'")
    rerouted = read_text(f"{work}/nets.txt").split()
    if int(summary["nets rerouted"]) != len(rerouted):
        fail(f"route.rpt counts {summary['nets rerouted']} nets rerouted, nets.txt lists {len(rerouted)}")
    if summary["antenna violations on the changed nets"] != "0":
        fail(f"route.rpt has {summary['antenna violations on the changed nets']} antenna violations")

    diodes = []
    for number, line in enumerate(read_text(f"{work}/diodes.txt").splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4 or fields[0] != "diode" or fields[2] != "A":
            fail(f"{work}/diodes.txt:{number}: expected 'diode INSTANCE A NET', found '{line.strip()}'")
        diodes.append((fields[1], fields[3]))
    if not diodes or summary["spare diodes joined"] == "0":
        fail(f"no spare diode joined in {work}")
    if int(summary["spare diodes joined"]) != len(diodes):
        fail(f"route.rpt counts {summary['spare diodes joined']} diodes, diodes.txt lists {len(diodes)}")

    reports = sorted(glob.glob(f"{work}/antenna_[0-9]*.rpt"), key=lambda path: int(re.findall(r"\d+", os.path.basename(path))[0]))
    if len(reports) < 2:
        fail(f"{work} holds {len(reports)} antenna reports, fewer than a failing round and a clean one")
    last = read_text(reports[-1])
    if "Net:" not in last or "(VIOLATED)" in last:
        fail(f"{reports[-1]} is empty or still has violations")
    violated = violated_pins(reports[:-1])

    sizes, outputs = read_lef(arguments.lef)
    centres, masters, connections = read_def(arguments.def_file, sizes)
    rerouted = set(rerouted)
    for diode, net in diodes:
        group = re.fullmatch(r"spare_(\d+)_diode_\d", diode)
        if not group:
            fail(f"{diode} is no spare diode")
        if (diode, "A") not in connections.get(net, []):
            fail(f"{diode}/A is not on {net} in {arguments.def_file}")
        drivers = [inst for inst, pin in connections[net] if pin in outputs.get(masters.get(inst), ())]
        if len(drivers) != 1:
            fail(f"{net} has {len(drivers)} driver cells in {arguments.def_file}")
        inputs = [pin.rsplit("/", 1)[0] for pin in violated.get(net, ())]
        if not inputs:
            fail(f"{net} has a diode but no violated pin in the antenna reports")
        nearest = min(distance(centres[diode], centres[inst]) for inst in inputs)
        from_driver = distance(centres[diode], centres[drivers[0]])
        if nearest >= from_driver:
            fail(f"{diode} is {nearest:.1f} um from the failing input of {net}, not nearer than the driver "
                 f"({from_driver:.1f} um)")
        ties = [f"spare_{group.group(1)}_{tie}" for tie in ("low0", "low1", "high0", "high1")]
        missing = [tie for tie in ties if tie in connections and tie not in rerouted]
        if missing:
            fail(f"{diode}'s group has tie nets that are not rerouted: {' '.join(missing)}")
        print(f"{diode} on {net}: {nearest:.1f} um from the failing input, {from_driver:.1f} um from the driver, "
              f"tie nets rerouted")
    print(f"diode_joined: {len(diodes)} diodes, {len(rerouted)} nets rerouted, {os.path.basename(reports[-1])} clean")


if __name__ == "__main__":
    main()
