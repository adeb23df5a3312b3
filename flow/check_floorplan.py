#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 3.0
SQUARE_TOLERANCE_UM = 5.0
HALO_UM = 10.0
EDGE_TOLERANCE_UM = 20.0
CHAIN_COUNT = 4
CHAIN_SPREAD_PCT = 5.0
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "Metal5"

# spare groups: cell by role, and the reach of every register to a spare flip-flop of its own clock
SPARE_GROUP = {
    "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1", "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1", "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1",
    "xor2": "sg13g2_xor2_1", "mux2_0": "sg13g2_mux2_1", "mux2_1": "sg13g2_mux2_1", "flop_0": "sg13g2_dfrbpq_1",
    "flop_1": "sg13g2_dfrbpq_1", "diode_0": "sg13g2_antennanp", "diode_1": "sg13g2_antennanp",
    "tie_low0": "sg13g2_tielo", "tie_low1": "sg13g2_tielo", "tie_high0": "sg13g2_tiehi", "tie_high1": "sg13g2_tiehi",
}
SPARE_REACH_UM = 200.0
TIE_FANOUT = 8
# A change clocks a spare flip-flop from a leaf net of the target register's innermost clock gate: a leaf with room
# under the kit's fanout limit, with a pin within this wire length of the spare, by the leaf's driver. The lengths keep
# the delay that the connection adds to the leaf's other sinks to about 80 ps at slow and 35 ps at fast.
CLOCK_FANOUT = 8
CLOCK_WIRE_UM = {"sg13g2_buf_2": 200.0, "sg13g2_buf_4": 200.0, "sg13g2_buf_8": 200.0, "sg13g2_buf_16": 200.0}

# a utilization over the plan may stand open under this key of the pending list, with its figure and cause
UTILIZATION_KEY = "floorplan_utilization"

BANK_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
TABLE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LEAF_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
PINS_DOWN = "N"
PINS_UP = "FS"

KIT_LEFS = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]


PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "package.csv")
PACKAGE_COLUMNS = ["lead", "side", "instance", "signal", "master"]
BOND_PREFIX = "IO_BOND_"
SUPPLY_MASTERS = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}

# leads run counter-clockwise seen from the top, from the die's north-west corner
LEAD_SIDES = {"west": range(1, 26), "south": range(26, 51), "east": range(51, 76), "north": range(76, 101)}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        path = os.path.expandvars(path)
        if not os.path.isfile(path):
            raise Failure(f"LEF {path} is missing")
        master, site = None, None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) > 1 and master is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                master = {"class": "", "size": None, "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is master:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                master["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters, sites


def statements(path):
    """(line number, words) of each statement, split at the semicolons."""
    words, start = [], None
    for number, line in enumerate(open(path, errors="replace"), 1):
        if line.lstrip().startswith("#"):
            continue
        if not words and re.fullmatch(r"\s*END\s+\w+\s*", line):
            yield number, line.split()
            continue
        for word in line.split():
            if start is None:
                start = number
            if word == ";" or (word.endswith(";") and not word.endswith("\\;")):
                if word != ";":
                    words.append(word[:-1])
                yield start, words
                words, start = [], None
            else:
                words.append(word)
    if words:
        raise Failure(f"{path}:{start}: statement without its closing semicolon")


def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"DEF {path} is missing")
    design = {"units": None, "die": None, "rows": [], "components": {}, "nets": {}, "pins": {},
              "layers": defaultdict(set)}
    skipped = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "PROPERTYDEFINITIONS",
               "FILLS", "STYLES", "PINPROPERTIES", "SCANCHAINS", "SLOTS"}
    headers = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID", "HISTORY",
               "COMPONENTMASKSHIFT"}
    section = None
    for number, words in statements(path):
        where = f"{path}:{number}"
        head = words[0] if words else ""
        if section:
            if head == "END" and words[1:] == [section]:
                section = None
            elif section in skipped:
                continue
            elif head != "-":
                raise Failure(f"{where}: unparsed line in {section}: {' '.join(words[:6])}")
            elif section == "COMPONENTS":
                read_component(design, words, where)
            elif section == "PINS":
                read_pin(design, words)
            else:
                read_net(design, words, where, section == "SPECIALNETS")
            continue
        if head == "END" and words[1:] == ["DESIGN"]:
            break
        if head in skipped or head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = head
        elif head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        elif head == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif head == "ROW":
            design["rows"].append((words, where))
        elif head not in headers:
            raise Failure(f"{where}: unparsed line: {' '.join(words[:6])}")
    else:
        raise Failure(f"{path}: no END DESIGN")
    for key in ("units", "die"):
        if design[key] is None:
            raise Failure(f"{path}: no {key.upper() if key == 'units' else 'DIEAREA'} statement")
    for key in ("components", "nets"):
        if not design[key]:
            raise Failure(f"{path}: no {key.upper()} section")
    if not design["rows"]:
        raise Failure(f"{path}: no ROW statements, so the core box is unknown")
    return design


def read_component(design, words, where):
    name, master = plain(words[1]), words[2]
    component = {"master": master, "status": None, "at": None, "orient": None}
    at = 3
    while at < len(words):
        if words[at] != "+":
            raise Failure(f"{where}: unparsed component option {words[at]}")
        option = words[at + 1]
        if option in ("PLACED", "FIXED", "COVER"):
            if words[at + 2] != "(" or words[at + 5] != ")":
                raise Failure(f"{where}: unparsed placement of {name}")
            component.update(status=option, at=(float(words[at + 3]), float(words[at + 4])), orient=words[at + 6])
            at += 7
        elif option in ("UNPLACED", "SOURCE", "WEIGHT", "EEQMASTER", "REGION", "HALO", "ROUTEHALO", "PROPERTY"):
            at += 2
            while at < len(words) and words[at] != "+":
                at += 1
        else:
            raise Failure(f"{where}: unparsed component option {option}")
    design["components"][name] = component


def read_pin(design, words):
    pin = {"net": None, "direction": None, "use": "SIGNAL"}
    for index in range(2, len(words) - 2):
        if words[index] == "+" and words[index + 1] in ("NET", "DIRECTION", "USE"):
            pin[words[index + 1].lower()] = plain(words[index + 2])
    design["pins"][plain(words[1])] = pin


def read_net(design, words, where, special):
    name, pins, at = plain(words[1]), [], 2
    while at < len(words) and words[at] == "(":
        if at + 3 >= len(words) or words[at + 3] != ")":
            raise Failure(f"{where}: unparsed connection in net {name}")
        if words[at + 1] != "*":
            pins.append((plain(words[at + 1]), plain(words[at + 2])))
        at += 4
    if at < len(words) and words[at] != "+":
        raise Failure(f"{where}: unparsed text in net {name}: {words[at]}")

    # supply and pad ring wiring may use the top metals
    for index in range(at, len(words) - 1):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NEW") and not special:
            design["layers"][words[index + 1]].add(name)
    design["nets"].setdefault(name, []).extend(pins)


def read_change(paths, diodes=()):
    """Pins that a metal-only change reconnects, as {(instance, pin): net}, from the change lists and the diodes that
    the change's route joined."""
    listed, where_listed = {}, {}
    for path, required in [(path, True) for path in paths] + [(path, False) for path in diodes]:
        if not os.path.isfile(path):
            raise Failure(f"change list {path} is missing")
        count = 0
        for number, line in enumerate(open(path), 1):
            line = line.split("#", 1)[0]
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 4:
                fields = fields[1:]
            elif len(fields) != 3:
                raise Failure(f"{path}:{number}: expected an optional label, instance, pin and net, found '{line.strip()}'")
            instance, pin, net = (plain(field) for field in fields)
            if listed.get((instance, pin), net) != net:
                raise Failure(f"{path}:{number}: {instance}/{pin} is put on {net}, and on {listed[(instance, pin)]} "
                              f"at {where_listed[(instance, pin)]}")
            listed[(instance, pin)] = net
            where_listed[(instance, pin)] = f"{path}:{number}"
            count += 1
        if required and count == 0:
            raise Failure(f"change list {path} holds no reconnection")
    return listed


def box_of(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = (value / design["units"] for value in component["at"])
    return (x, y, x + width, y + height)


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def check_layout(design, masters, sites, package, pending, failures, figures, routed=False, listed=None):
    unknown = sorted({component["master"] for component in design["components"].values()} - masters.keys())
    if unknown:
        raise Failure(f"masters with no LEF: {', '.join(unknown[:5])}")
    unplaced = [name for name, component in design["components"].items() if component["at"] is None]
    if unplaced:
        failures.append(f"placement: {len(unplaced)} instances are not placed, such as {unplaced[0]}")
        return

    # core box
    corners, units = [], design["units"]
    for words, where in design["rows"]:
        if len(words) < 10 or words[6] != "DO" or words[8] != "BY" or words[2] not in sites:
            raise Failure(f"{where}: unparsed row, or its site is in no LEF")
        width, height = sites[words[2]]
        x, y, count_x, count_y = float(words[3]) / units, float(words[4]) / units, int(words[7]), int(words[9])
        step_x, step_y = (float(words[11]) / units, float(words[12]) / units) if len(words) > 12 and words[10] == "STEP" else (width, height)
        corners.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    core = (min(c[0] for c in corners), min(c[1] for c in corners), max(c[2] for c in corners), max(c[3] for c in corners))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    figures["core_um"] = f"{core_width:.1f} x {core_height:.1f}"
    if abs(core_width - core_height) > SQUARE_TOLERANCE_UM:
        failures.append(f"square: the core is {core_width:.2f} um by {core_height:.2f} um (at most {SQUARE_TOLERANCE_UM:g} um apart)")

    # utilization
    kinds = {name: masters[component["master"]]["class"] for name, component in design["components"].items()}
    counted = [name for name, kind in kinds.items() if kind in ("CORE", "CORE ANTENNACELL") or kind.startswith("BLOCK")]
    area = sum(masters[design["components"][name]["master"]]["size"][0] * masters[design["components"][name]["master"]]["size"][1]
               for name in counted)
    utilization = 100.0 * area / (core_width * core_height)
    figures["utilization_pct"] = f"{utilization:.2f}"
    if utilization > UTILIZATION_PCT + 0.005 or utilization < UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT:
        if UTILIZATION_KEY in pending and utilization > UTILIZATION_PCT:
            figures["utilization_open"] = f"{utilization:.2f}%, pending: {pending[UTILIZATION_KEY]}"
            pending[UTILIZATION_KEY] = None
        else:
            failures.append(f"utilization: {utilization:.2f}% of the core (standard cells and macros, spares included), "
                            f"planned at most {UTILIZATION_PCT:.2f}% and at least {UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT:g}%")
    spare_area = sum(masters[design["components"][name]["master"]]["size"][0] * masters[design["components"][name]["master"]]["size"][1]
                     for name in counted if name.startswith("spare_"))
    figures["spare_area_um2"] = f"{spare_area:.0f}"
    figures["utilization_without_spares_pct"] = f"{100.0 * (area - spare_area) / (core_width * core_height):.2f}"

    # macro halos
    macros = sorted(name for name, kind in kinds.items() if kind.startswith("BLOCK"))
    halos = {name: tuple(value + HALO_UM * side for value, side in zip(box_of(design, masters, name), (-1, -1, 1, 1))) for name in macros}
    intruders = defaultdict(list)
    for name, kind in kinds.items():
        if kind.startswith("CORE"):
            cell = box_of(design, masters, name)
            for macro, halo in halos.items():
                if overlaps(cell, halo):
                    intruders[macro].append(name)
    for macro, names in sorted(intruders.items()):
        failures.append(f"halo: {len(names)} standard cells lie within {HALO_UM:g} um of {macro}, such as {names[0]}")
    for one in macros:
        for other in macros:
            if one < other and overlaps(box_of(design, masters, one), box_of(design, masters, other)):
                failures.append(f"halo: {one} overlaps {other}")

    check_macros(design, masters, core, failures)
    check_pads(design, masters, package, failures)
    check_chains(design, masters, failures, figures)
    check_spares(design, masters, halos, failures, figures, routed, listed or {})

    # routed layers
    above = LAYER_ORDER[LAYER_ORDER.index(TOP_SIGNAL_LAYER) + 1:]
    for layer in above:
        if design["layers"].get(layer):
            failures.append(f"layers: {len(design['layers'][layer])} signal nets are routed on {layer}")


def check_spares(design, masters, halos, failures, figures, routed=False, listed=None):
    components, units = design["components"], design["units"]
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
    ports = {pin: net for net, pins in design["nets"].items() for instance, pin in pins if instance == "PIN"}

    def pad_net(port):
        for instance, pin in design["nets"].get(ports.get(port), []):
            if pin == "pad":
                return pins_of[instance].get("p2c")
        raise Failure(f"no pad for port {port}")

    # the fabric clock multiplexer, found from ing_clk's pad through the tree's buffers
    core_root = pad_net("core_clk")
    fabric_root, nets = None, [pad_net("ing_clk")]
    for _ in range(16):
        following = []
        for net in nets:
            for instance, pin in loads[net]:
                master = components[instance]["master"]
                if master.startswith("sg13g2_mux2"):
                    fabric_root = pins_of[instance].get("X")
                elif re.match(r"sg13g2_(buf|inv)", master):
                    following.append(pins_of[instance].get("X", pins_of[instance].get("Y")))
        nets = following
    if fabric_root is None:
        raise Failure("ing_clk reaches no clock multiplexer")

    def clock_path(net):
        """The clock of a clock pin's net, and the cells passed on the way to its root."""
        passed = []
        for _ in range(64):
            if net == core_root:
                return "core", passed
            if net == fabric_root:
                return "fabric", passed
            if net not in drivers:
                return None, passed
            instance, _ = drivers[net]
            master = components[instance]["master"]
            passed.append(instance)
            if "gcp" in master:
                net = pins_of[instance].get("CLK")
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = pins_of[instance].get("A")
            else:
                return None, passed
        return None, passed

    def centre(name):
        box = box_of(design, masters, name)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # groups and their mix
    groups = defaultdict(dict)
    for name, component in components.items():
        found = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if found:
            groups[int(found[1])][found[2]] = name
    figures["spare_groups"] = str(len(groups))
    if not groups:
        failures.append("spares: the layout holds no spare group")
        return
    table = figures.setdefault("spare_table", [])
    flops = []
    problems = defaultdict(list)

    # reconnections of the change list
    listed = listed or {}
    for (instance, pin), net in sorted(listed.items()):
        if instance not in components or pin not in masters[components[instance]["master"]]["pins"]:
            problems["change"].append(f"{instance}/{pin} is listed, but the layout has no such pin")
        elif pins_of[instance].get(pin) != net:
            problems["change"].append(f"{instance}/{pin} is on {pins_of[instance].get(pin) or 'no net'}, "
                                      f"where the change list puts it on {net}")
    used = {instance for instance, _ in listed if instance.startswith("spare_")}
    if listed:
        figures["spare_cells_used"] = f"{len(used)} cells in {len({name.split('_')[1] for name in used})} groups, " \
                                      f"{sum(instance in used for instance, _ in listed)} pins listed"
    for number, cells in sorted(groups.items()):
        group = f"spare_{number}"
        if set(cells) != set(SPARE_GROUP):
            missing, extra = sorted(set(SPARE_GROUP) - set(cells)), sorted(set(cells) - set(SPARE_GROUP))
            problems["mix"].append(f"{group} lacks {' '.join(missing) or 'nothing'} and has {' '.join(extra) or 'nothing more'}")
            continue
        wrong = [role for role, master in SPARE_GROUP.items() if components[cells[role]]["master"] != master]
        if wrong:
            problems["mix"].append(f"{group}: {', '.join(wrong)} of the wrong cell")
        ties = {pins_of[cells[role]].get(pin): cells[role] for role, pin in
                (("tie_low0", "L_LO"), ("tie_low1", "L_LO"), ("tie_high0", "L_HI"), ("tie_high1", "L_HI"))}
        highs = {pins_of[cells[role]].get("L_HI") for role in ("tie_high0", "tie_high1")} - {None}
        for net, tie in ties.items():
            if net is None:
                problems["tied"].append(f"{tie} drives no net")
            elif len(loads[net]) > TIE_FANOUT:
                problems["tied"].append(f"{tie} drives {len(loads[net])} pins, more than {TIE_FANOUT}")
        for role, name in cells.items():
            master = masters[components[name]["master"]]
            for pin, about in master["pins"].items():
                if about["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                net = pins_of[name].get(pin)
                if role.startswith("tie") or (name, pin) in listed:
                    continue
                if role.startswith("diode"):
                    if net is not None and len(design["nets"][net]) > 1:
                        problems["open"].append(f"{name}/{pin} is on {net}")
                elif about["direction"] == "OUTPUT":
                    if net is not None and len(design["nets"][net]) > 1:
                        problems["open"].append(f"{name}/{pin} drives {net}")
                elif pin == "CLK":
                    if net not in highs:
                        problems["clock"].append(f"{name}/CLK is on {net}, not on a high tie cell of {group}")
                    elif name not in used:
                        flops.append((centre(name), name))
                elif net not in ties:
                    problems["tied"].append(f"{name}/{pin} is on {net}, not on a tie cell of {group}")
            if {"SCD", "SCE"} & master["pins"].keys():
                problems["scan"].append(f"{name} is a scan flip-flop")
        centres = [centre(name) for name in cells.values()]
        clocks = ["tied high" if pins_of[cells[flop]].get("CLK") in highs else pins_of[cells[flop]].get("CLK") or "open"
                  for flop in ("flop_0", "flop_1")]
        table.append((group, sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres),
                      "fixed" if components[cells["flop_0"]]["status"] == "FIXED" else "placed", len(cells), clocks))

    # SRAM channels
    channels = []
    banks = sorted(name for name, component in components.items() if component["master"] == BANK_MASTER and name in halos)
    for upper in banks:
        for lower in banks:
            top, bottom = box_of(design, masters, upper), box_of(design, masters, lower)
            if (components[upper]["orient"], components[lower]["orient"]) == (PINS_DOWN, PINS_UP) and top[0] == bottom[0] \
                    and 0 < top[1] - bottom[3] < 150:
                channels.append((top[0], bottom[3], top[2], top[1]))
    # innermost gate above each clock leaf, and the leaves below each gate or free root; the leaves are the clock
    # tree's only once it is built, so their rule holds on a routed DEF
    def gates_above(net):
        clock, passed = clock_path(net)
        return clock, [cell for cell in passed if "gcp" in components[cell]["master"]] + [clock]

    leaves = defaultdict(list)
    registers = []
    for name, component in components.items():
        if name.startswith("spare_") or "CLK" not in pins_of[name] or not masters[component["master"]]["class"].startswith("CORE"):
            continue
        if "gcp" in component["master"]:
            continue
        registers.append(name)
    for net in sorted({pins_of[name]["CLK"] for name in registers}):
        clock, gates = gates_above(net)
        if clock is None or net not in drivers:
            continue
        gate = gates[0]
        driver = drivers[net][0]
        points = [centre(driver)] + [centre(instance) for instance, _ in loads[net] if instance in components]
        leaves[gate].append((points, len(loads[net]), CLOCK_WIRE_UM.get(components[driver]["master"], 0.0)))

    # every register within reach of a spare flip-flop, with a leaf of its own gate within reach of that flip-flop
    worst, wire_worst, channel_worst = (0.0, ""), (0.0, ""), 0.0
    far, unclocked, outer = [], [], 0
    for name in registers:
        clock, gates = gates_above(pins_of[name]["CLK"])
        if clock is None:
            problems["clock"].append(f"register {name} has no traced clock")
            continue
        x, y = centre(name)
        near = sorted((abs(x - fx) + abs(y - fy), (fx, fy)) for (fx, fy), _ in flops)
        distance = near[0][0] if near else float("inf")
        if distance > worst[0]:
            worst = (distance, name)
        if distance > SPARE_REACH_UM:
            far.append(name)
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in channels):
            channel_worst = max(channel_worst, distance)
        if not routed:
            continue
        # Where every leaf of the innermost gate is full, a leaf of a gate further up serves, with the spare
        # multiplexer holding the copy while the inner gates' enables are low.
        for depth, gate in enumerate(gates):
            wires = [wire for spare_distance, (fx, fy) in near if spare_distance <= SPARE_REACH_UM
                     for points, fanout, reach in leaves[gate] if fanout < CLOCK_FANOUT
                     for wire in [min(abs(lx - fx) + abs(ly - fy) for lx, ly in points)] if wire <= reach]
            if wires:
                outer += depth > 0
                if min(wires) > wire_worst[0]:
                    wire_worst = (min(wires), name)
                break
        else:
            unclocked.append((name, gates[0]))
    figures["spare_reach_um"] = f"{worst[0]:.1f} ({worst[1]})"
    figures["spare_clock_wire_um"] = f"{wire_worst[0]:.1f} ({wire_worst[1]})" if routed else "not checked before routing"
    if routed:
        figures["spare_clock_leaves"] = (f"{len(registers) - outer - len(unclocked)} registers at their innermost gate, "
                                         f"{outer} at a gate further up, {len(unclocked)} with none")
    figures["spare_reach_channels_um"] = f"{channel_worst:.1f} over {len(channels)} channels"
    figures["spare_flops"] = str(len(flops))
    if far:
        problems["reach"].append(f"{len(far)} registers lie over {SPARE_REACH_UM:g} um from a spare flip-flop, "
                                 f"such as {far[0]}")
    if unclocked:
        problems["reach"].append(f"{len(unclocked)} registers have no leaf of a gate on their clock path with under "
                                 f"{CLOCK_FANOUT} loads, a driver of sg13g2_buf_2 or larger and a pin within "
                                 f"{max(CLOCK_WIRE_UM.values()):g} um of a spare flip-flop in reach, such as "
                                 f"{unclocked[0][0]} under {unclocked[0][1]}")
    if len(channels) != 4:
        problems["reach"].append(f"{len(channels)} SRAM channels found, not 4")
    for kind, messages in sorted(problems.items()):
        shorten(failures, [f"spares ({kind}): {message}" for message in messages], f"spares ({kind})")


def check_macros(design, masters, core, failures):
    by_master = defaultdict(list)
    for name, component in design["components"].items():
        by_master[component["master"]].append(name)
    wide, table, narrow = sorted(by_master[BANK_MASTER]), sorted(by_master[TABLE_MASTER]), sorted(by_master[LEAF_MASTER])
    if len(wide) != 8 or len(table) != 1 or len(narrow) != 2:
        failures.append(f"macros: {len(wide)} of {BANK_MASTER} (8 planned), {len(table)} of {TABLE_MASTER} (1 planned) "
                        f"and {len(narrow)} of {LEAF_MASTER} (2 planned)")
        return
    connection = [name for name in table if re.search(r"(^|[./])u_conn[./]", name)]
    banks = {}
    for name in wide:
        found = re.search(r"gen_bank\[(\d+)\]", name)
        if found:
            banks[int(found[1])] = name
    if len(connection) != 1 or sorted(banks) != list(range(8)):
        failures.append(f"macros: the connection table and banks 0 to 7 are not found among {', '.join(table + wide)}")
        return
    centre_x, centre_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2

    # bank columns
    band_top, band_bottom = max(box_of(design, masters, name)[3] for name in banks.values()), min(box_of(design, masters, name)[1] for name in banks.values())
    for side, numbers in (("west", range(0, 4)), ("east", range(4, 8))):
        column = sorted((banks[number] for number in numbers), key=lambda name: -box_of(design, masters, name)[1])
        for name in column:
            box = box_of(design, masters, name)
            gap = box[0] - core[0] if side == "west" else core[2] - box[2]
            if gap > EDGE_TOLERANCE_UM:
                failures.append(f"macros: {name} is {gap:.1f} um from the {side} core edge (at most {EDGE_TOLERANCE_UM:g})")
        orients = [design["components"][name]["orient"] for name in column]
        if orients != [PINS_DOWN, PINS_UP, PINS_DOWN, PINS_UP]:
            failures.append(f"macros: the {side} column reads {' '.join(orients)} from north to south "
                            f"(planned {PINS_DOWN} {PINS_UP} {PINS_DOWN} {PINS_UP}, pins facing across the two channels)")
    middle = (band_top + band_bottom) / 2
    if abs(middle - centre_y) > 0.15 * (core[3] - core[1]):
        failures.append(f"macros: the bank band is centred {middle - centre_y:+.1f} um from the core's middle")

    # connection table and leaf tables
    box = box_of(design, masters, connection[0])
    if (box[0] + box[2]) / 2 > centre_x or (box[1] + box[3]) / 2 < centre_y or box[1] < band_top:
        failures.append(f"macros: the connection table {connection[0]} is not in the north-west corner above the banks")
    if design["components"][connection[0]]["orient"] != PINS_DOWN:
        failures.append(f"macros: the connection table is {design['components'][connection[0]]['orient']} (planned {PINS_DOWN}, pins down)")
    for name in narrow:
        box = box_of(design, masters, name)
        if (box[0] + box[2]) / 2 < centre_x or (box[1] + box[3]) / 2 > centre_y or box[3] > band_bottom:
            failures.append(f"macros: the leaf table {name} is not in the south-east corner below the banks")
        if design["components"][name]["orient"] != PINS_UP:
            failures.append(f"macros: the leaf table {name} is {design['components'][name]['orient']} (planned {PINS_UP}, pins up)")


def read_package(path):
    if not os.path.isfile(path):
        raise Failure(f"package table {path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != PACKAGE_COLUMNS:
        raise Failure(f"{path}:1: the columns are not {','.join(PACKAGE_COLUMNS)}")
    leads = {}
    for number, row in enumerate(rows[1:], 2):
        where = f"{path}:{number}"
        if len(row) != len(PACKAGE_COLUMNS) or not row[0].isdigit():
            raise Failure(f"{where}: unparsed line: {','.join(row)}")
        lead = dict(zip(PACKAGE_COLUMNS, row), lead=int(row[0]))
        if lead["lead"] in leads:
            raise Failure(f"{where}: lead {lead['lead']} is listed twice")
        if lead["lead"] not in LEAD_SIDES.get(lead["side"], ()):
            raise Failure(f"{where}: lead {lead['lead']} is not on the {lead['side']} side")
        unconnected = lead["signal"] == "NC"
        if unconnected != (lead["instance"] == "") or unconnected != (lead["master"] == ""):
            raise Failure(f"{where}: a lead needs a pad instance, a signal and a pad cell, or NC and neither")
        leads[lead["lead"]] = lead
    missing = [number for span in LEAD_SIDES.values() for number in span if number not in leads]
    if missing:
        raise Failure(f"{path}: {len(missing)} leads are missing, such as lead {missing[0]}")
    package = [leads[number] for number in sorted(leads)]
    instances = [lead["instance"] for lead in package if lead["instance"]]
    signals = [lead["signal"] for lead in package if lead["instance"] and lead["master"] not in SUPPLY_MASTERS]
    for kind, names in (("pad", instances), ("signal", signals)):
        twice = sorted({name for name in names if names.count(name) > 1})
        if twice:
            raise Failure(f"{path}: the {kind} {twice[0]} is on more than one lead")
    return package


def shorten(failures, messages, what, shown=6):
    failures.extend(messages[:shown])
    if len(messages) > shown:
        failures.append(f"{what}: {len(messages) - shown} more")


def edge_side(die, box):
    distance = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side = min(distance, key=distance.get)
    return side, distance[side]


def counter_clockwise(side, box):
    """Position along a side in lead order: down the west, along the south, up the east, back along the north."""
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return {"west": -y, "south": x, "east": y, "north": -x}[side]


def check_pads(design, masters, package, failures):
    die = tuple(value / design["units"] for value in design["die"])
    pads = {name for name, component in design["components"].items()
            if masters[component["master"]]["class"].startswith("PAD") and masters[component["master"]]["class"] != "PAD SPACER"}
    stated = {lead["instance"]: lead for lead in package if lead["instance"]}
    if len(pads) != len(stated):
        failures.append(f"pads: {len(pads)} pads in the ring ({len(stated)} in the package table)")
    extra = [f"pads: {name} is in the ring but on no lead of the package table"
             for name in sorted(pads - stated.keys())]
    absent = [f"pads: lead {stated[name]['lead']} ({stated[name]['signal']}) has no pad {name} in the ring"
              for name in sorted(stated.keys() - pads, key=lambda name: stated[name]["lead"])]
    shorten(failures, extra, "pads that no lead names")
    shorten(failures, absent, "leads without their pad")
    net_of = {(instance, pin): net for net, pins in design["nets"].items() for instance, pin in pins}
    ports = {net: {pin for instance, pin in pins if instance == "PIN"} for net, pins in design["nets"].items()}

    # cell, side, bond pad and signal of each lead
    placed = defaultdict(list)
    for name in sorted(pads & stated.keys(), key=lambda name: stated[name]["lead"]):
        lead = stated[name]
        label = f"lead {lead['lead']} ({lead['signal']}, {name})"
        master = design["components"][name]["master"]
        if master != lead["master"]:
            failures.append(f"pads: {label} is a {master} where {lead['master']} is stated")
        box = box_of(design, masters, name)
        side, depth = edge_side(die, box)
        if side != lead["side"]:
            failures.append(f"pads: {label} is on the {side} side where the {lead['side']} side is stated")
        else:
            placed[side].append((counter_clockwise(side, box), name))
        joined = [(name, "pad")] if "pad" in masters[master]["pins"] else []
        bond = BOND_PREFIX + name
        if bond not in design["components"]:
            failures.append(f"pads: {label} has no bond pad {bond}")
        else:
            bond_side, bond_depth = edge_side(die, box_of(design, masters, bond))
            if bond_side != side or bond_depth >= depth:
                failures.append(f"pads: the bond pad of {label} is not between its pad and the {side} die edge")
            joined.append((bond, "pad"))
        for instance, pin in joined:
            net = net_of.get((instance, pin))
            if lead["signal"] not in ports.get(net, ()):
                failures.append(f"pads: {label} has {instance}/{pin} on {net or 'no net'}, "
                                f"not on the port {lead['signal']}")

    # order along each side, among the pads that are on their stated side
    for side in LEAD_SIDES:
        order = [name for _, name in sorted(placed[side])]
        plan = [lead["instance"] for lead in package if lead["side"] == side and lead["instance"] in order]
        wrong = [index for index, (one, other) in enumerate(zip(order, plan)) if one != other]
        messages, done = [], set()
        for index in wrong:
            if index in done:
                continue
            partner = next((other for other in wrong if other not in done and other != index
                            and order[other] == plan[index] and order[index] == plan[other]), None)
            first = stated[plan[index]]
            if partner is not None:
                second = stated[plan[partner]]
                messages.append(f"pads: {first['signal']} (lead {first['lead']}) and {second['signal']} "
                                f"(lead {second['lead']}) are swapped on the {side} side")
                done |= {index, partner}
            else:
                found = stated[order[index]]
                messages.append(f"pads: the place of lead {first['lead']} ({first['signal']}) on the {side} side holds "
                                f"{found['signal']} (lead {found['lead']})")
                done.add(index)
        shorten(failures, messages, f"pads out of order on the {side} side")


def check_chains(design, masters, failures, figures):
    loads, drivers, pins_of = defaultdict(list), {}, defaultdict(dict)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            pins_of[instance][pin] = net
            master = masters[design["components"][instance]["master"]] if instance in design["components"] else None
            if master is None or pin not in master["pins"]:
                raise Failure(f"net {net} names {instance}/{pin}, which the layout lacks")
            if master["pins"][pin]["direction"] == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    ports = {pin: net for net, pins in design["nets"].items() for instance, pin in pins if instance == "PIN"}

    def signal_pins(master, direction):
        return [pin for pin, about in master["pins"].items() if about["direction"] == direction and about["use"] in ("SIGNAL", "CLOCK")]

    def is_scan(instance):
        return {"SCD", "SCE"} <= masters[design["components"][instance]["master"]]["pins"].keys()

    def passes(instance, pin):
        """The output net that an input pin passes on to along a chain: buffers, inverters, delay cells and lockup latches."""
        master = masters[design["components"][instance]["master"]]
        inputs, outputs = signal_pins(master, "INPUT"), signal_pins(master, "OUTPUT")
        if not master["class"].startswith("CORE") or len(outputs) != 1:
            return None
        if len(inputs) == 1 or ({"GATE", "GATE_N"} & set(inputs) and pin == "D"):
            return pins_of[instance].get(outputs[0])
        return None

    def following(nets):
        """The scan flops whose scan input the nets reach, and the pins reached on the way."""
        found, reached, queue, seen = [], set(), list(nets), set()
        while queue:
            net = queue.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                reached.add((instance, pin))
                if pin == "SCD" and is_scan(instance):
                    found.append(instance)
                else:
                    queue.append(passes(instance, pin))
        return found, reached

    def pad_of(port, pin):
        net = ports.get(port)
        for instance, name in design["nets"].get(net, []):
            if instance != "PIN" and name == "pad":
                return instance, pins_of[instance].get(pin)
        return None, None

    scan_flops = {name for name in design["components"] if is_scan(name)}
    chained, lengths = set(), []
    for index in range(CHAIN_COUNT):
        pad, net = pad_of(f"ing_data[{index}]", "p2c")
        out_pad, _ = pad_of(f"egr_data[{index}]", "c2p")
        if pad is None or out_pad is None:
            failures.append(f"chains: chain {index} has no pad on ing_data[{index}] or egr_data[{index}]")
            continue
        flops, nets = [], [net]
        while True:
            found, reached = following(nets)
            if len(found) > 1:
                failures.append(f"chains: chain {index} forks after {flops[-1] if flops else pad} into {', '.join(sorted(found)[:3])}")
                break
            if not found:
                if not flops:
                    failures.append(f"chains: ing_data[{index}] reaches no scan input")
                elif (out_pad, "c2p") not in reached:
                    failures.append(f"chains: chain {index} ends at {flops[-1]}, which is not the egr_data[{index}] output register")
                break
            if found[0] in chained or found[0] in flops:
                failures.append(f"chains: chain {index} reaches {found[0]} a second time")
                break
            flops.append(found[0])
            nets = [pins_of[found[0]].get(pin) for pin in ("Q", "Q_N")]
        chained |= set(flops)
        lengths.append(len(flops))
    figures["chain_lengths"] = " ".join(map(str, lengths))
    if len(lengths) == CHAIN_COUNT and min(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        if max(abs(length - mean) for length in lengths) > max(2.0, mean * CHAIN_SPREAD_PCT / 100):
            failures.append(f"chains: lengths {' '.join(map(str, lengths))} differ by more than {CHAIN_SPREAD_PCT:g}% from their mean")
    others = sorted(scan_flops - chained)
    if others:
        failures.append(f"chains: {len(others)} scan flops are on none of the {CHAIN_COUNT} chains, such as {others[0]}")


def check_settings(paths, failures, figures):
    tops = []
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"settings file {path} is missing")
        for number, line in enumerate(open(path, errors="replace"), 1):
            line = line.split("#", 1)[0]
            found = re.match(r"\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?+]?=\s*(\S+)", line)
            found = found or re.search(r"\bset\s+(?:::)?env\(MAX_ROUTING_LAYER\)\s+\"?(\w+)", line)
            ranged = re.search(r"\bset_routing_layers\b.*-signal\s+\"?(\w+)-(\w+)", line)
            if found or ranged:
                tops.append((found[1] if found else ranged[2], f"{path}:{number}"))
    if not tops:
        failures.append(f"layers: no MAX_ROUTING_LAYER or set_routing_layers -signal in {', '.join(paths)}")
    for layer, where in tops:
        if layer not in LAYER_ORDER:
            failures.append(f"layers: {where} names the unknown layer {layer}")
        elif LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
            failures.append(f"layers: {where} lets signals reach {layer} (at most {TOP_SIGNAL_LAYER})")
    figures["top_signal_layer"] = " ".join(sorted({layer for layer, _ in tops}))


def read_pending(path):
    rows = {}
    if path is None:
        return rows
    if not os.path.isfile(path):
        raise Failure(f"pending list {path} is missing")
    for line in open(path):
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def write_spare_table(path, def_file, table, listed=None):
    used = defaultdict(set)
    for instance, _ in (listed or {}):
        found = re.fullmatch(r"(spare_\d+)_(\w+)", instance)
        if found:
            used[found[1]].add(found[2])
    lines = [f".. generated by flow/check_floorplan.py --spare-table from {os.path.basename(def_file)}; do not edit", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 12 12 12 10 8 24 22", "",
             "   * - Group", "     - x (um)", "     - y (um)", "     - Place", "     - Cells", "     - Flip-flop clock pins",
             "     - Used by the change"]
    for group, x, y, status, count, clocks in sorted(table, key=lambda row: int(row[0].split("_")[1])):
        lines += [f"   * - ``{group}``", f"     - {x:.1f}", f"     - {y:.1f}", f"     - {status}", f"     - {count}",
                  f"     - {' and '.join(clocks)}", f"     - {', '.join(sorted(used[group])) or 'none'}"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def check_clearance(def_file, failures, figures, listed=None):
    # imported here because that module imports this one; its errors are not this script's Failure class, so any
    # error fails the rule here
    import spare_clearance
    try:
        found, messages = spare_clearance.report(spare_clearance.read_layout(def_file), listed=listed)
    except Exception as error:
        failures.append(f"{spare_clearance.KIND}: cannot check: {type(error).__name__}: {error}")
        return
    figures["spare_pin_clearance"] = found.get("spare_pin_clearance", "not checked")
    failures.extend(messages)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan, the package "
                                     "pin table and the scan plan.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("settings", nargs="+", metavar="SETTINGS", help="flow settings that set the routing layers")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, beside the kit's")
    parser.add_argument("--spare-table", help="writes the spare groups as a reStructuredText table")
    parser.add_argument("--pending", help="the pending list, whose own rows may hold a miss open")
    parser.add_argument("--package", default=PACKAGE, help="lead assignment (default: package.csv beside this script)")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed: also holds the spare pins clear of "
                        "other nets' wiring on Metal1 and Metal2, and a clock leaf with room near each register's spare")
    parser.add_argument("--change", action="append", default=[], metavar="FILE",
                        help="change list of a metal-only change: its pins must be on their listed nets, and are "
                        "free of the spare rules")
    parser.add_argument("--diodes", action="append", default=[], metavar="FILE",
                        help="spare diodes that the metal route joined, as instance, pin and net")
    arguments = parser.parse_args()
    failures, figures, listed = [], {}, None
    try:
        if arguments.diodes and not arguments.change:
            raise Failure("--diodes needs the change list (--change)")
        listed = read_change(arguments.change, arguments.diodes)
        masters, sites = read_lefs(KIT_LEFS + arguments.lef)
        package = read_package(arguments.package)
        design = read_def(arguments.def_file)
        pending = read_pending(arguments.pending)
        check_layout(design, masters, sites, package, pending, failures, figures, arguments.routed, listed)
        if pending.get(UTILIZATION_KEY):
            failures.append(f"pending: {arguments.pending} lists {UTILIZATION_KEY}, but utilization meets the plan; remove the row")
        check_settings(arguments.settings, failures, figures)
    except (Failure, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        failures.append(f"cannot check: {type(error).__name__ if not isinstance(error, Failure) else 'input'}: {error}")
    if arguments.routed:
        check_clearance(arguments.def_file, failures, figures, listed)
    table = figures.pop("spare_table", [])
    for name, value in figures.items():
        print(f"{name}: {value}")
    if arguments.spare_table:
        write_spare_table(arguments.spare_table, arguments.def_file, table, listed)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check {'failed' if failures else 'passed'}: {arguments.def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
