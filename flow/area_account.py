#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import KIT_LEFS, Failure, read_def, read_lefs  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
REPAIR_CAUSES = [
    ("rebuffer", "placement, timing-driven buffering"),
    ("fanout", "fanout"),
    ("load_slew", "slew"),
    ("max_cap", "capacitance"),
    ("wire", "long wires"),
    ("split", "setup, load split"),
    ("remap", "setup, logic remapped"),
    ("clone", "setup, gate clone"),
]
CLOCK_PREFIXES = ("clkbuf_", "clkload", "memory_clock_root", "memory_pin_buffer", "register_root_delay",
                  "forward_delay", "cts_")
STAGE_TITLES = {
    "synth": "synthesis", "5_pdn": "scan flops swapped", "6_global": "global placement, spares",
    "7_stitch": "scan stitch, ties, repair", "8_place": "detailed placement", "9_cts": "clock tree, hold, power recovery",
    "10_grt": "global route, hold, antennas", "11_route": "detailed route", "11_eco": "routing ECO",
}


def area_of(masters, master):
    width, height = masters[master]["size"]
    return width * height


def unit_of(name):
    parts = name.split(".")
    return parts[1] if len(parts) > 2 and parts[0] == "u_core" else None


def account(design, masters):
    components = design["components"]
    drivers, loads, pins_of = {}, defaultdict(list), defaultdict(dict)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN" or instance not in components:
                continue
            pins_of[instance][pin] = net
            if masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def output_net(instance):
        for pin, net in pins_of[instance].items():
            if masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return net
        return None

    # clock tree: cells between a clock sink and its root, by the kinds of sink below them
    sinks_below = defaultdict(set)
    tree_cells = set()
    for instance, pins in pins_of.items():
        master = components[instance]["master"]
        kind = masters[master]["class"]
        clock_pins = [pin for pin in pins if pin in ("CLK", "GATE", "GATE_N", "A_CLK", "B_CLK")]
        if not clock_pins:
            continue
        if kind.startswith("BLOCK"):
            sink = "memory"
        elif "gcp" in master:
            sink = "gated registers"
        elif instance.startswith("spare_"):
            sink = "spare flip-flops"
        elif master.startswith("sg13g2_dllrq"):
            sink = "lockup latches"
        else:
            sink = "free registers"
        for pin in clock_pins:
            net = pins[pin]
            for _ in range(64):
                if net not in drivers:
                    break
                driver = drivers[net][0]
                driver_master = components[driver]["master"]
                if not BUFFER.match(driver_master) or driver.startswith(("hold", "rebuffer")):
                    break
                tree_cells.add(driver)
                sinks_below[driver].add(sink)
                net = pins_of[driver].get("A")

    # the clock a tree cell belongs to, from the root that its input traces back to
    ports = {pin: net for net, pins in design["nets"].items() for instance, pin in pins if instance == "PIN"}

    def root_of(instance):
        for _ in range(64):
            master = components[instance]["master"]
            net = pins_of[instance].get("CLK" if "gcp" in master else "A")
            if net in ports.values():
                return "port"
            if net not in drivers:
                return "other"
            instance = drivers[net][0]
            master = components[instance]["master"]
            if "IOPad" in master:
                return next((port for port, port_net in ports.items() if port_net in pins_of[instance].values()), "pad")
            if master.startswith("sg13g2_mux2"):
                return "fabric"
            if not (BUFFER.match(master) or "gcp" in master):
                return "other"
        return "other"

    clock_names = {"core_clk": "core", "ing_clk": "fabric", "fabric": "fabric"}

    # hold cells: the endpoint pins that each chain of them reaches
    def endpoints(instance, depth=0):
        found = []
        for load, pin in loads.get(output_net(instance), []):
            if load.startswith("hold") and depth < 16:
                found.extend(endpoints(load, depth + 1))
            else:
                found.append((load, pin))
        return found

    rows = Counter()
    areas = Counter()
    details = defaultdict(Counter)

    def add(key, instance, master):
        rows[key] += 1
        areas[key] += area_of(masters, master)
        details[key][master] += 1

    # synthesis cells get the unit of the registers they feed, by label spreading over the nets
    unit = {name: unit_of(name) for name in components}
    for _ in range(8):
        changed = 0
        for name in components:
            if unit[name] is not None or not masters[components[name]["master"]]["class"].startswith("CORE"):
                continue
            votes = Counter()
            out = output_net(name)
            for load, _ in loads.get(out, []):
                if unit.get(load):
                    votes[unit[load]] += 1
            if not votes:
                for pin, net in pins_of[name].items():
                    if net in drivers and unit.get(drivers[net][0]):
                        votes[unit[drivers[net][0]]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break

    for name, component in components.items():
        master = component["master"]
        kind = masters[master]["class"]
        if kind == "CORE SPACER" or not (kind.startswith("CORE") or kind.startswith("BLOCK")):
            continue
        if kind.startswith("BLOCK"):
            add("SRAMs", name, master)
        elif name.startswith("spare_"):
            add("spare groups", name, master)
        elif master in ("sg13g2_tielo", "sg13g2_tiehi"):
            add("tie cells", name, master)
        elif master == "sg13g2_antennanp":
            add("antenna diodes", name, master)
        elif name.startswith("hold"):
            pins = [pin for _, pin in endpoints(name)]
            mode = "shift (scan data)" if pins and all(pin == "SCD" for pin in pins) else "functional"
            ends = {unit.get(load) or load for load, _ in endpoints(name)}
            add(f"hold cells, {mode}", name, master)
            for end in ends:
                details[f"hold endpoints, {mode}"][end] += 1
        elif name in tree_cells or name.startswith(CLOCK_PREFIXES):
            below = sinks_below.get(name, {"unknown"})
            if below == {"spare flip-flops"}:
                tree = "spare flip-flops only"
            elif "spare flip-flops" in below:
                tree = "shared with spare flip-flops"
            elif below == {"memory"} or "memory_clock" in name or name.startswith("memory_pin"):
                tree = "memories"
            elif name.startswith("register_root_delay"):
                tree = "root delay cells"
            elif name.startswith("forward_delay"):
                tree = "forwarded clock delay cells"
            else:
                tree = "registers and gates"
            add(f"clock tree, {tree}", name, master)
            details["clock tree by clock"][clock_names.get(root_of(name), root_of(name))] += 1
            areas[f"clock tree area, {clock_names.get(root_of(name), root_of(name))}"] += area_of(masters, master)
        elif "gcp" in master:
            add("clock gates", name, master)
        elif master.startswith("sg13g2_dllrq"):
            add("scan lockup latches", name, master)
        elif re.match(r"sg13g2_s?dfrbp", master):
            scan = "scan" if master.startswith("sg13g2_sdf") else "plain"
            add(f"registers, {scan}", name, master)
            details[f"registers by unit"][unit.get(name) or "top"] += 1
        else:
            prefix = re.sub(r"\d+$", "", re.sub(r"_\d+$", "", name.split(".")[-1]))
            cause = next((title for key, title in REPAIR_CAUSES if prefix == key), None)
            if cause:
                add(f"repair, {cause}", name, master)
            else:
                add("logic", name, master)
                details["logic by unit"][unit.get(name) or "top"] += 1
                areas[f"logic area, {unit.get(name) or 'top'}"] += area_of(masters, master)
    return rows, areas, details


def main():
    parser = argparse.ArgumentParser(description="Area of each class of cell at each stage of the layout.")
    parser.add_argument("defs", nargs="+", metavar="DEF")
    parser.add_argument("--core", type=float, default=4640500.0, help="core area in um2")
    arguments = parser.parse_args()
    try:
        masters, _ = read_lefs(KIT_LEFS)
        for path in arguments.defs:
            design = read_def(path)
            rows, areas, details = account(design, masters)
            stage = os.path.basename(path).rsplit(".", 1)[0]
            total = sum(value for key, value in areas.items() if not key.startswith(("logic area", "clock tree area")))
            cells = sum(count for key, count in rows.items() if key != "SRAMs")
            print(f"== {stage} ({STAGE_TITLES.get(stage, stage)}): {cells} standard cells, "
                  f"{total:.0f} um2, {100.0 * total / arguments.core:.2f}% of the core")
            for key in sorted(rows, key=lambda key: -areas[key]):
                top = ", ".join(f"{count} {master}" for master, count in details[key].most_common(3))
                print(f"  {key:46s} {rows[key]:6d} {areas[key]:10.0f}  {top}")
            for key in ("registers by unit", "logic by unit"):
                print(f"  {key}: " + ", ".join(f"{name} {count}" for name, count in details[key].most_common()))
            print("  logic area by unit: " + ", ".join(f"{key.split(', ')[1]} {value:.0f}" for key, value in
                                                      sorted(areas.items(), key=lambda item: -item[1])
                                                      if key.startswith("logic area")))
            print("  clock tree by clock: " + ", ".join(f"{key.split(', ')[1]} {details['clock tree by clock'][key.split(', ')[1]]} "
                                                      f"cells {value:.0f} um2" for key, value in sorted(areas.items())
                                                      if key.startswith("clock tree area")))
            for key in sorted(details):
                if key.startswith("hold endpoints"):
                    print(f"  {key}: " + ", ".join(f"{name} {count}" for name, count in details[key].most_common(8)))
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot account: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
