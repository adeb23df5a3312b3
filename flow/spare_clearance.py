#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

from check_floorplan import SPARE_GROUP, Failure, plain, read_change, read_component, statements

TECH_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
CELL_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
LAYERS = ("Metal1", "Metal2")
PIN_LAYER = "Metal1"
GRID_DBU = 8000
SHOWN = 6
KIND = "spares (clearance)"

# orientation about the origin; placement then moves the turned box's lower-left corner to the location
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
LEF_HEADS = {"LAYER", "MACRO", "PIN", "PORT", "OBS", "END", "VIA", "VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS",
             "NONDEFAULTRULE", "SPACING", "ARRAY", "BEGINEXT"}


def lef_statements(path):
    """(line number, words) of each LEF statement; block lines without a semicolon stand alone."""
    path = os.path.expandvars(path)
    if not os.path.isfile(path):
        raise Failure(f"LEF {path} is missing")
    words, start = [], None
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.split("#", 1)[0]
        parts = line.replace(";", " ; ").split()
        if not parts:
            continue
        if not words and ";" not in parts and parts[0].upper() in LEF_HEADS:
            yield number, parts
            continue
        for part in parts:
            if start is None:
                start = number
            if part == ";":
                yield start, words
                words, start = [], None
            else:
                words.append(part)
    if words:
        raise Failure(f"{path}:{start}: statement without its closing semicolon")


def microns(value, units, where):
    scaled = float(value) * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise Failure(f"{where}: {value} um is off the {1 / units:g} um database grid")
    return round(scaled)


def rectilinear(points, where):
    """Exact split of a rectilinear polygon into rectangles, slab by slab."""
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            raise Failure(f"{where}: polygon edge ({x0} {y0}) to ({x1} {y1}) is not rectilinear")
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    rects = []
    levels = sorted({y for _, y in points})
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 < middle < y1)
        if len(crossings) % 2:
            raise Failure(f"{where}: polygon is not closed")
        rects += [(crossings[i], low, crossings[i + 1], high) for i in range(0, len(crossings), 2)]
    return rects


def shape_rects(words, units, where):
    """Rectangles of a LEF RECT or POLYGON statement, in database units."""
    values = [word for word in words[1:] if word != "MASK"]
    if words[1] == "MASK":
        values = values[1:]
    numbers = [microns(value, units, where) for value in values]
    if words[0] == "RECT":
        if len(numbers) != 4:
            raise Failure(f"{where}: unparsed RECT")
        x0, y0, x1, y1 = numbers
        return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    if len(numbers) < 8 or len(numbers) % 2:
        raise Failure(f"{where}: unparsed POLYGON")
    return rectilinear(list(zip(numbers[0::2], numbers[1::2])), where)


def read_tech(path, units):
    """Widths, spacings and vias of the tech LEF, in the DEF's database units."""
    layers, vias, grid = {}, {}, None
    block, name, layer = None, None, None
    for number, words in lef_statements(path):
        where = f"{os.path.expandvars(path)}:{number}"
        head = words[0].upper()
        if block is None:
            if head == "LAYER" and len(words) == 2:
                block, name = "layer", words[1]
                layers[name] = {"type": None, "width": None, "spacing": None}
            elif head == "VIA" and len(words) in (2, 3):
                block, name, layer = "via", words[1], None
                vias[name] = {"shapes": [], "layers": [], "problem": None}
            elif head in ("VIARULE", "PROPERTYDEFINITIONS", "UNITS", "SITE", "NONDEFAULTRULE"):
                block, name = "other", words[-1] if head != "VIARULE" else words[1]
            elif head == "MANUFACTURINGGRID":
                grid = microns(words[1], units, where)
            continue
        if head == "END" and len(words) == 2 and words[1] == name:
            block, name = None, None
        elif block == "layer":
            if head == "TYPE":
                layers[name]["type"] = words[1]
            elif head == "WIDTH" and len(words) == 2:
                layers[name]["width"] = microns(words[1], units, where)
            elif head == "SPACINGTABLE":
                if words[1] != "PARALLELRUNLENGTH" or "WIDTH" not in words:
                    raise Failure(f"{where}: unparsed spacing table of {name}")
                layers[name]["spacing"] = microns(words[words.index("WIDTH") + 2], units, where)
        elif block == "via":
            if head == "LAYER":
                layer = words[1]
                vias[name]["layers"].append(layer)
            elif head in ("RECT", "POLYGON") and layer is not None:
                if layer in LAYERS:
                    vias[name]["shapes"] += [(layer, rect) for rect in shape_rects(words, units, where)]
            elif head not in ("RESISTANCE", "DEFAULT"):
                vias[name]["problem"] = f"{where}: via statement {head} is not read"
    if block is not None:
        raise Failure(f"{path}: {name} has no END")
    for name in LAYERS:
        about = layers.get(name)
        if not about or about["type"] != "ROUTING" or about["width"] is None or about["spacing"] is None:
            raise Failure(f"{path}: no routing layer {name} with its WIDTH and SPACINGTABLE")
    if grid is None:
        raise Failure(f"{path}: no MANUFACTURINGGRID")
    return {"layers": layers, "vias": vias, "grid": grid}


def read_cells(path, wanted, units):
    """Signal pins of the wanted masters: direction, use and shapes in database units."""
    masters, master, pin, layer, block = {}, None, None, None, None
    for number, words in lef_statements(path):
        where = f"{os.path.expandvars(path)}:{number}"
        head = words[0]
        if master is None:
            if head == "MACRO" and len(words) == 2 and words[1] in wanted:
                master = {"name": words[1], "size": None, "origin": (0, 0), "pins": {}}
                masters[words[1]] = master
            continue
        if head == "END" and len(words) == 2 and words[1] == master["name"]:
            master = None
        elif block == "port":
            if head == "END" and len(words) == 1:
                block = None
            elif head == "LAYER":
                layer = words[1]
            elif head in ("RECT", "POLYGON"):
                if layer not in LAYERS:
                    pin["problem"] = f"{where}: a shape on {layer}, which is not read"
                else:
                    pin["shapes"] += [(layer, rect) for rect in shape_rects(words, units, where)]
            elif head != "CLASS":
                raise Failure(f"{where}: unparsed port statement {head}")
        elif block == "obs":
            if head == "END" and len(words) == 1:
                block = None
        elif head == "OBS":
            block = "obs"
        elif head == "PIN" and len(words) == 2:
            pin = {"direction": "", "use": "SIGNAL", "shapes": [], "problem": None}
            master["pins"][words[1]] = pin
        elif pin is not None and head == "END" and words[1:] == [next(reversed(master["pins"]))]:
            pin = None
        elif pin is not None and head == "PORT":
            block, layer = "port", None
        elif pin is not None and head in ("DIRECTION", "USE"):
            pin[head.lower()] = words[1]
        elif head == "SIZE":
            master["size"] = (microns(words[1], units, where), microns(words[3], units, where))
        elif head == "ORIGIN":
            master["origin"] = (microns(words[1], units, where), microns(words[2], units, where))
    missing = sorted(set(wanted) - masters.keys())
    if missing:
        raise Failure(f"{path}: no MACRO {', '.join(missing)}")
    for name, about in masters.items():
        if about["size"] is None:
            raise Failure(f"{path}: {name} has no SIZE")
        for pin_name, pin in about["pins"].items():
            if pin["use"] in ("SIGNAL", "CLOCK") and pin["problem"]:
                raise Failure(f"{name}/{pin_name}: {pin['problem']}")
            if pin["use"] in ("SIGNAL", "CLOCK") and not pin["shapes"]:
                raise Failure(f"{path}: {name}/{pin_name} has no {PIN_LAYER} shape")
    return masters


def place(rect, master, at, orient):
    if orient not in TURNS:
        raise Failure(f"unknown orientation {orient}")
    turn = TURNS[orient]
    width, height = master["size"]
    corners = [turn(x, y) for x, y in ((0, 0), (width, height))]
    shift_x, shift_y = at[0] - min(x for x, _ in corners), at[1] - min(y for _, y in corners)
    ox, oy = master["origin"]
    points = [turn(x + ox, y + oy) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    (x0, y0), (x1, y1) = points
    return (min(x0, x1) + shift_x, min(y0, y1) + shift_y, max(x0, x1) + shift_x, max(y0, y1) + shift_y)


def gap(one, other):
    dx = max(0, one[0] - other[2], other[0] - one[2])
    dy = max(0, one[1] - other[3], other[1] - one[3])
    return dx, dy


def pin_kind(role, pin, about):
    if role.startswith("diode"):
        return "diode"
    if about["direction"] == "OUTPUT":
        return "output"
    if pin == "CLK":
        return "clock"
    return "tied"


class Layout:
    def __init__(self, tech, cells):
        self.tech, self.cells = tech, cells
        self.units = None
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = []
        self.grid = defaultdict(list)
        self.net_of = {}
        self.connections = defaultdict(int)
        self.nearby = []
        self.routed_nets = 0
        self.supplies = set()
        self.shapes = 0
        self.reach = 2 * max(tech["layers"][layer]["spacing"] for layer in LAYERS)

    def via(self, name, where):
        if name in self.vias:
            return self.vias[name]
        about = self.tech["vias"].get(name)
        if about is None:
            raise Failure(f"{where}: via {name} is defined neither in the DEF nor in the tech LEF")
        if about["problem"]:
            raise Failure(f"{where}: via {name} is used, but {about['problem']}")
        metals = [layer for layer in about["layers"] if self.tech["layers"].get(layer, {}).get("type") == "ROUTING"]
        if len(metals) != 2:
            raise Failure(f"{where}: via {name} does not join two routing layers")
        self.vias[name] = (about["shapes"], metals)
        return self.vias[name]

    def read_via(self, words, where):
        name, options, at = words[1], {}, 2
        rects = []
        while at < len(words):
            if words[at] != "+":
                raise Failure(f"{where}: unparsed via option {words[at]}")
            option, at = words[at + 1], at + 2
            values = []
            while at < len(words) and words[at] != "+":
                values.append(words[at])
                at += 1
            if option == "RECT":
                numbers = [int(value) for value in values[1:] if value not in ("(", ")")]
                if len(numbers) != 4 or values[1] == "MASK":
                    raise Failure(f"{where}: unparsed via RECT")
                x0, y0, x1, y1 = numbers
                rects.append((values[0], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif option == "POLYGON":
                numbers = [int(value) for value in values[1:] if value not in ("(", ")")]
                rects += [(values[0], rect) for rect in rectilinear(list(zip(numbers[0::2], numbers[1::2])), where)]
            elif option in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                options[option] = values
            else:
                raise Failure(f"{where}: unparsed via option {option}")
        if "VIARULE" in options:
            for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
                if key not in options:
                    raise Failure(f"{where}: generated via {name} without {key}")
            cut_x, cut_y = map(int, options["CUTSIZE"])
            space_x, space_y = map(int, options["CUTSPACING"])
            rows, columns = map(int, options.get("ROWCOL", ["1", "1"]))
            below_x, below_y, above_x, above_y = map(int, options["ENCLOSURE"])
            origin_x, origin_y = map(int, options.get("ORIGIN", ["0", "0"]))
            offsets = list(map(int, options.get("OFFSET", ["0", "0", "0", "0"])))
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = options["LAYERS"]
            for layer, enclose_x, enclose_y, dx, dy in ((bottom, below_x, below_y, *offsets[:2]), (top, above_x, above_y, *offsets[2:])):
                x, y = origin_x + dx, origin_y + dy
                rects.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y)))
        if "LAYERS" in options:
            metals = [options["LAYERS"][0], options["LAYERS"][2]]
        else:
            metals = list(dict.fromkeys(layer for layer, _ in rects if self.tech["layers"].get(layer, {}).get("type") == "ROUTING"))
        if len(metals) != 2:
            raise Failure(f"{where}: via {name} does not join two routing layers")
        self.vias[name] = ([(layer, rect) for layer, rect in rects if layer in LAYERS], metals)

    def read_rule(self, words, where):
        widths, at = {}, 2
        while at < len(words):
            if words[at] == "+" and words[at + 1] == "LAYER":
                layer, at = words[at + 2], at + 3
                while at < len(words) and words[at] != "+":
                    if words[at] == "WIDTH":
                        widths[layer] = int(words[at + 1])
                    at += 1
            elif words[at] == "+":
                at += 2
                while at < len(words) and words[at] != "+":
                    at += 1
            else:
                raise Failure(f"{where}: unparsed nondefault rule text {words[at]}")
        self.rules[words[1]] = widths

    def index_pins(self):
        groups = defaultdict(dict)
        for name in self.components:
            found = re.fullmatch(r"spare_(\d+)_(\w+)", name)
            if found and found[2] in SPARE_GROUP:
                groups[int(found[1])][found[2]] = name
        if not groups:
            raise Failure("the layout holds no spare group")
        for number, cells in sorted(groups.items()):
            for role in SPARE_GROUP:
                if role.startswith("tie") or role not in cells:
                    continue
                name = cells[role]
                component = self.components[name]
                master = self.cells.get(component["master"])
                if master is None:
                    raise Failure(f"{name} is a {component['master']}, not the {SPARE_GROUP[role]} of its role")
                if component["at"] is None:
                    raise Failure(f"{name} is not placed")
                for pin, about in sorted(master["pins"].items()):
                    if about["use"] not in ("SIGNAL", "CLOCK"):
                        continue
                    shapes = [(layer, place(rect, master, component["at"], component["orient"])) for layer, rect in about["shapes"]]
                    entry = {"name": f"{name}/{pin}", "instance": name, "pin": pin, "group": number,
                             "kind": pin_kind(role, pin, about), "shapes": shapes}
                    self.pins.append(entry)
                    index = len(self.pins) - 1
                    for cell in self.cells_of(self.bounds(shapes, self.reach)):
                        self.grid[cell].append(index)

    @staticmethod
    def bounds(shapes, bloat):
        return (min(rect[0] for _, rect in shapes) - bloat, min(rect[1] for _, rect in shapes) - bloat,
                max(rect[2] for _, rect in shapes) + bloat, max(rect[3] for _, rect in shapes) + bloat)

    @staticmethod
    def cells_of(rect):
        for gx in range(int(rect[0] // GRID_DBU), int(rect[2] // GRID_DBU) + 1):
            for gy in range(int(rect[1] // GRID_DBU), int(rect[3] // GRID_DBU) + 1):
                yield gx, gy

    def add_shape(self, net, layer, rect):
        if layer not in LAYERS:
            return
        self.shapes += 1
        seen = set()
        for cell in self.cells_of(rect):
            for index in self.grid.get(cell, ()):
                if index in seen:
                    continue
                seen.add(index)
                for pin_layer, pin_rect in self.pins[index]["shapes"]:
                    dx, dy = gap(rect, pin_rect)
                    if dx < self.reach and dy < self.reach:
                        self.nearby.append((index, net, layer, rect, math.hypot(dx, dy)))
                        break

    def width(self, layer, rule, taper):
        if rule is not None and not taper and layer in self.rules[rule]:
            return self.rules[rule][layer]
        if self.tech["layers"][layer]["width"] is None:
            raise Failure(f"layer {layer} has no WIDTH")
        return self.tech["layers"][layer]["width"]

    def read_net(self, words, where):
        name, at = plain(words[1]), 2
        while at < len(words) and words[at] == "(":
            if at + 3 >= len(words) or words[at + 3] != ")":
                raise Failure(f"{where}: unparsed connection in net {name}")
            instance, pin = plain(words[at + 1]), plain(words[at + 2])
            self.connections[name] += 1
            if instance.startswith("spare_"):
                self.net_of[(instance, pin)] = name
            at += 4
        rule, routed = None, False
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
            if rule not in self.rules:
                raise Failure(f"{where}: net {name} names the unknown rule {rule}")
        while at < len(words):
            if words[at] != "+":
                raise Failure(f"{where}: unparsed text in net {name}: {words[at]}")
            option = words[at + 1]
            if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = True
                at = self.read_routes(name, words, at + 2, rule, where)
            elif option == "NONDEFAULTRULE":
                at += 3
            elif option in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY", "ORIGINAL",
                            "SHIELDNET", "FIXEDBUMP", "PROPERTY"):
                at += 2
                while at < len(words) and words[at] != "+":
                    at += 1
            else:
                raise Failure(f"{where}: net {name} has the option {option}, which is not read")
        self.routed_nets += routed

    def read_routes(self, net, words, at, rule, where):
        count = len(words)
        while True:
            layer, at = words[at], at + 1
            if layer not in self.tech["layers"]:
                raise Failure(f"{where}: net {net} is routed on the unknown layer {layer}")
            taper = False
            if at < count and words[at] == "TAPER":
                taper, at = True, at + 1
            elif at < count and words[at] == "TAPERRULE":
                rule, at = words[at + 1], at + 2
                if rule not in self.rules:
                    raise Failure(f"{where}: net {net} names the unknown rule {rule}")
            if at < count and words[at] == "STYLE":
                raise Failure(f"{where}: net {net} uses a wire STYLE, which is not read")
            point = None
            while at < count and words[at] not in ("NEW", "+"):
                word = words[at]
                if word == "(":
                    if ")" not in words[at + 3:at + 5]:
                        raise Failure(f"{where}: unparsed point in net {net}")
                    close = words.index(")", at + 3)
                    values = words[at + 1:close]
                    if point is None and "*" in values[:2]:
                        raise Failure(f"{where}: net {net} starts a path with *")
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    new = (x, y, int(values[2]) if len(values) == 3 else None)
                    if point is not None:
                        self.add_segment(net, layer, self.width(layer, rule, taper), point, new, where)
                    point, at = new, close + 1
                elif word == "RECT":
                    if point is None or words[at + 1] != "(" or words[at + 6] != ")":
                        raise Failure(f"{where}: unparsed RECT in net {net}")
                    dx0, dy0, dx1, dy1 = (int(value) for value in words[at + 2:at + 6])
                    x, y = point[0], point[1]
                    self.add_shape(net, layer, (x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1)))
                    at += 7
                elif word == "MASK":
                    at += 2
                elif word == "VIRTUAL":
                    raise Failure(f"{where}: net {net} has a VIRTUAL point, which is not read")
                else:
                    if point is None:
                        raise Failure(f"{where}: via {word} before any point in net {net}")
                    orient, at = "N", at + 1
                    if at < count and words[at] in TURNS:
                        orient, at = words[at], at + 1
                    shapes, metals = self.via(word, where)
                    turn = TURNS[orient]
                    for via_layer, rect in shapes:
                        (x0, y0), (x1, y1) = turn(rect[0], rect[1]), turn(rect[2], rect[3])
                        self.add_shape(net, via_layer, (point[0] + min(x0, x1), point[1] + min(y0, y1),
                                                        point[0] + max(x0, x1), point[1] + max(y0, y1)))
                    if layer not in metals:
                        raise Failure(f"{where}: via {word} does not touch {layer} in net {net}")
                    layer = metals[1] if layer == metals[0] else metals[0]
                    point = (point[0], point[1], None)
            if at >= count or words[at] == "+":
                return at
            at += 1

    def add_segment(self, net, layer, width, start, end, where):
        half = width / 2
        head = half if start[2] is None else start[2]
        tail = half if end[2] is None else end[2]
        (x0, y0), (x1, y1) = start[:2], end[:2]
        if y0 == y1:
            if x0 > x1:
                x0, x1, head, tail = x1, x0, tail, head
            self.add_shape(net, layer, (x0 - head, y0 - half, x1 + tail, y0 + half))
        elif x0 == x1:
            if y0 > y1:
                y0, y1, head, tail = y1, y0, tail, head
            self.add_shape(net, layer, (x0 - half, y0 - head, x0 + half, y1 + tail))
        else:
            raise Failure(f"{where}: net {net} has a diagonal segment, which is not read")

    def read_special(self, words, where):
        name = plain(words[1])
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        wired = any(word in ("ROUTED", "FIXED", "COVER", "SHIELD") for word in words)
        if wired and use not in ("POWER", "GROUND"):
            raise Failure(f"{where}: the special net {name} of use {use} has wiring, which is not read")
        if not wired:
            return
        self.supplies.add(name)

        # supply wiring on Metal1 and Metal2, which obstructions keep their spacing from: paths, and vias at points
        count, at = len(words), 0
        while at < count:
            if words[at] not in ("ROUTED", "FIXED", "COVER", "NEW"):
                at += 1
                continue
            layer, width, at = words[at + 1], int(words[at + 2]), at + 3
            if layer not in self.tech["layers"]:
                raise Failure(f"{where}: supply net {name} is wired on the unknown layer {layer}")
            point = None
            while at < count and words[at] not in ("NEW", ";"):
                word = words[at]
                if word == "+":
                    if words[at + 1] not in ("SHAPE", "MASK", "STYLE"):
                        break
                    at += 3
                elif word == "(":
                    close = words.index(")", at + 3)
                    values = words[at + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if point is not None and width > 0:
                        self.add_segment(name, layer, width, (*point, None), (x, y, None), where)
                    point, at = (x, y), close + 1
                else:
                    if point is None:
                        raise Failure(f"{where}: via {word} before any point in supply net {name}")
                    shapes, _ = self.via(word, where)
                    for via_layer, rect in shapes:
                        self.add_shape(name, via_layer, (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2],
                                                         point[1] + rect[3]))
                    at += 1
            if at < count and words[at] == "+" and words[at + 1] not in ("SHAPE", "MASK", "STYLE"):
                at += 1


def read_layout(path, tech_lef=TECH_LEF, cell_lef=CELL_LEF):
    if not os.path.isfile(path):
        raise Failure(f"DEF {path} is missing")
    masters = sorted(set(master for role, master in SPARE_GROUP.items() if not role.startswith("tie")))
    layout, section = None, None
    passed = {"PINS", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES",
              "SCANCHAINS", "SLOTS", "FILLS"}
    headers = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID", "HISTORY",
               "COMPONENTMASKSHIFT", "ROW", "DIEAREA"}
    done = set()
    for number, words in statements(path):
        where = f"{path}:{number}"
        head = words[0] if words else ""
        if section:
            if head == "END" and words[1:] == [section]:
                if section == "COMPONENTS":
                    layout.index_pins()
                done.add(section)
                section = None
            elif section in passed:
                if section in ("PINS", "FILLS") and any(word in LAYERS for word in words):
                    raise Failure(f"{where}: {section} shapes on {' or '.join(LAYERS)} are not read")
            elif head != "-":
                raise Failure(f"{where}: unparsed line in {section}: {' '.join(words[:6])}")
            elif section == "VIAS":
                layout.read_via(words, where)
            elif section == "NONDEFAULTRULES":
                layout.read_rule(words, where)
            elif section == "COMPONENTS":
                read_component(layout.__dict__, words, where)
            elif section == "NETS":
                layout.read_net(words, where)
            else:
                layout.read_special(words, where)
            continue
        if head == "END" and words[1:] == ["DESIGN"]:
            break
        if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = int(words[3])
            layout = Layout(read_tech(tech_lef, units), read_cells(cell_lef, masters, units))
            layout.units = units
        elif head in passed or head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS", "SPECIALNETS"):
            if layout is None:
                raise Failure(f"{where}: {head} before the UNITS statement")
            if head == "NETS" and "COMPONENTS" not in done:
                raise Failure(f"{where}: NETS before COMPONENTS")
            section = head
        elif head not in headers:
            raise Failure(f"{where}: unparsed line: {' '.join(words[:6])}")
    else:
        raise Failure(f"{path}: no END DESIGN")
    if "NETS" not in done:
        raise Failure(f"{path}: no NETS section")
    for pin in layout.pins:
        pin["net"] = layout.net_of.get((pin["instance"], pin["pin"]))
    return layout


# A group's own tie nets are left out. They join the group's pins by design, and a change that uses the group routes
# all four of them again, so they never stop its vias.
TIE_NETS = ("low0", "low1", "high0", "high1")


# A cell that a change uses has its pins on several signal nets, and its own pins lie closer than the spacing (nor2
# inputs A and B lie 0.19 and 0.205 um from output Y), so the nets of all its pins are left out at each of its pins.
def cell_nets(layout, used):
    nets = defaultdict(set)
    for (instance, _), net in layout.net_of.items():
        if instance in used:
            nets[instance].add(net)
    return nets


def clearance(layout, reach=1, used=frozenset()):
    """Intrusions of other nets' wiring within reach times the spacing of the spare pins, and the wiring of each pin's
    own net and group ties near it."""
    spacing = {layer: reach * layout.tech["layers"][layer]["spacing"] for layer in LAYERS}
    worst, own, exact = {}, defaultdict(list), defaultdict(list)
    own_nets = cell_nets(layout, used)
    for index, net, layer, rect, distance in layout.nearby:
        pin = layout.pins[index]
        if net == pin["net"]:
            exact[index].append((layer, rect))
        if net == pin["net"] or net in layout.supplies or net in {f"spare_{pin['group']}_{tie}" for tie in TIE_NETS} \
                or net in own_nets.get(pin["instance"], ()):
            own[index].append((layer, rect))
            continue
        distance = min(math.hypot(*gap(rect, pin_rect)) for _, pin_rect in pin["shapes"])
        if distance < spacing[layer]:
            key = (index, layer, net)
            worst[key] = min(distance, worst.get(key, distance))
    touched = set()
    for index, shapes in exact.items():
        if any(gap(rect, pin_rect) == (0, 0) for _, rect in shapes for _, pin_rect in layout.pins[index]["shapes"]):
            touched.add(index)
    return worst, own, touched


def used_cells(listed):
    return {instance for instance, _ in (listed or {}) if instance.startswith("spare_")}


def report(layout, limit=SHOWN, listed=None):
    """Figures and failure messages of the clearance rule."""
    if layout.routed_nets == 0:
        return {}, [f"{KIND}: cannot check, the DEF has no routed wiring (a placed DEF cannot pass)"]
    worst, _, touched = clearance(layout, used=used_cells(listed))
    spacing = {layer: layout.tech["layers"][layer]["spacing"] / layout.units for layer in LAYERS}
    pins = {index for index, _, _ in worst}
    nets = {net for _, _, net in worst}
    figures = {"spare_pin_clearance": f"{len(layout.pins)} spare pins checked, {len(pins)} with an intruder, "
                                      f"{len(nets)} nets intruding"}
    for layer in LAYERS:
        on = {index for index, found, _ in worst if found == layer}
        figures[f"spare_pin_clearance_{layer}"] = f"{len(on)} pins within {spacing[layer]:g} um of another net"
    by_kind = defaultdict(set)
    for index in pins:
        by_kind[layout.pins[index]["kind"]].add(index)
    figures["spare_pin_clearance_kinds"] = " ".join(f"{kind} {len(by_kind[kind])}/{sum(pin['kind'] == kind for pin in layout.pins)}"
                                                    for kind in ("output", "diode", "tied", "clock"))
    figures["spare_wiring_shapes"] = f"{layout.shapes} on {' and '.join(LAYERS)} from {layout.routed_nets} routed nets"
    messages = []
    if listed:
        used = used_cells(listed)
        used_pins = {index for index in pins if layout.pins[index]["instance"] in used}
        figures["spare_pin_clearance_used"] = (f"{len(used_pins)}/{sum(pin['instance'] in used for pin in layout.pins)} "
                                               f"pins of used cells with an intruder")
    joined = [index for index, pin in enumerate(layout.pins)
              if pin["net"] is not None and layout.connections[pin["net"]] > 1 and index not in touched]
    if joined:
        names = ", ".join(layout.pins[index]["name"] for index in joined[:SHOWN])
        messages.append(f"{KIND}: cannot check, {len(joined)} connected spare pins are not reached by their own net's "
                        f"wiring, so the geometry is misread or the pins are open: {names}")
    if worst:
        counts = " and ".join(f"{len({index for index, found, _ in worst if found == layer})} on {layer}" for layer in LAYERS)
        messages.append(f"{KIND}: {len(pins)} spare pins have another net's wiring within spacing ({counts}), "
                        f"from {len(nets)} nets")
        found = defaultdict(list)
        for (index, layer, net), distance in worst.items():
            found[index].append((distance, layer, net))
        order = sorted(found, key=lambda index: (min(found[index])[0], layout.pins[index]["group"], index))
        shown = [f"{KIND}: {layout.pins[index]['name']}: " + "; ".join(
                     f"{layer} {net} at {distance / layout.units:.3f} um" for distance, layer, net in sorted(found[index]))
                 for index in order]
        messages += shown[:limit]
        if len(shown) > limit:
            messages.append(f"{KIND}: {len(shown) - limit} more pins")
    return figures, messages


# Nets within twice the spacing are routed again, since the obstructions reach a spacing beyond the pins.
def offenders(layout):
    worst, _, _ = clearance(layout, reach=2)
    return sorted({net for _, _, net in worst})


def snap(rect, grid, outward=True):
    low, high = (math.floor, math.ceil) if outward else (math.ceil, math.floor)
    return (low(rect[0] / grid) * grid, low(rect[1] / grid) * grid, high(rect[2] / grid) * grid, high(rect[3] / grid) * grid)


def bloat(rect, amount):
    return (rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount)


def strips(box, holes, across=False):
    """Box minus holes as strips, merged where neighbours share their span."""
    if across:
        box = (box[1], box[0], box[3], box[2])
        holes = [(hole[1], hole[0], hole[3], hole[2]) for hole in holes]
    holes = [hole for hole in holes if hole[0] < box[2] and box[0] < hole[2] and hole[1] < box[3] and box[1] < hole[3]]
    levels = sorted({box[1], box[3]} | {min(max(value, box[1]), box[3]) for hole in holes for value in (hole[1], hole[3])})
    rects, open_spans = [], {}
    for low, high in zip(levels, levels[1:]):
        cuts = sorted((max(hole[0], box[0]), min(hole[2], box[2])) for hole in holes if hole[1] < high and low < hole[3])
        spans, x = [], box[0]
        for start, end in cuts:
            if start > x:
                spans.append((x, start))
            x = max(x, end)
        if x < box[2]:
            spans.append((x, box[2]))
        following = {}
        for span in spans:
            following[span] = open_spans.pop(span, low)
        rects += [(span[0], start, span[1], low) for span, start in open_spans.items()]
        open_spans = following
    rects += [(span[0], start, span[1], box[3]) for span, start in open_spans.items()]
    if across:
        rects = [(rect[1], rect[0], rect[3], rect[2]) for rect in rects]
    return rects


def area(rects):
    """Area of a union of rectangles."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and right <= rect[2])
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


# Obstructions on Metal2 only, since other nets reach Metal1 only at their own pins. Each box is the pin shape grown by
# the spacing, less the group's tie wiring grown by the spacing: the router then keeps other nets a spacing from the
# box, and from the tie wiring, so none comes within the spacing of any part of the pin. A box of the pin shape alone
# let wires pass 0.1 um from a pin's end beside its tie via.
OBSTRUCTED_LAYERS = ("Metal2",)


def obstructions(layout, skipped=frozenset(), skipped_cells=frozenset(), rerouted=frozenset(), only=None):
    """Boxes that keep other nets' wiring a spacing away from the spare pins, and the slivers left out."""
    spacing = {layer: layout.tech["layers"][layer]["spacing"] for layer in LAYERS}
    grid = layout.tech["grid"]
    _, own, _ = clearance(layout)
    boxes, owners, dropped = [], [], 0
    for index, pin in enumerate(layout.pins):
        if pin["group"] in skipped or pin["instance"] in skipped_cells or pin["net"] in rerouted:
            continue
        if only is not None and pin["net"] not in only:
            continue
        for layer in OBSTRUCTED_LAYERS:
            for pin_layer, rect in pin["shapes"]:
                if pin_layer != PIN_LAYER:
                    raise Failure(f"{pin['name']} has a shape on {pin_layer}, where {PIN_LAYER} is expected")
                box = snap(bloat(rect, spacing[layer]), grid)
                holes = [snap(bloat(shape, spacing[layer]), grid) for shape_layer, shape in own.get(index, ())
                         if shape_layer == layer]
                if not holes:
                    boxes.append((layer, box))
                    continue
                # narrow strips stay, since a wire beside a pin edge left open would come within the spacing
                kept = set()
                for across in (False, True):
                    kept |= {rect for rect in strips(box, holes, across) if min(rect[2] - rect[0], rect[3] - rect[1]) > 0}
                whole = strips(box, holes)
                dropped += area(whole) - area(list(kept))
                boxes += [(layer, rect) for rect in sorted(kept)]
        owners += [pin["instance"]] * (len(boxes) - len(owners))
    return boxes, owners, dropped


def tcl_word(name):
    if re.search(r"[{}\\]", name) or not name:
        raise Failure(f"net name {name!r} cannot be written as a Tcl word")
    return "{" + name + "}" if re.search(r"[\s\[\]$;\"]", name) else name


def write_tcl(path, def_file, boxes, nets, owners=None, ties=None, variable="spare_obstructions"):
    lines = [f"# spare pin obstructions from {os.path.basename(def_file)}, written by flow/spare_clearance.py",
             f"set {variable} {{"]
    lines += [f"    {{{layer} {int(rect[0])} {int(rect[1])} {int(rect[2])} {int(rect[3])}}}" for layer, rect in boxes]
    lines.append("}")
    if nets is None:
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        return
    if ties is not None:
        lines.append("set spare_tie_offenders {")
        lines += [f"    {tcl_word(net)}" for net in ties]
        lines.append("}")
    if owners is not None:
        lines.append("set spare_obstruction_cells {")
        lines += [f"    {tcl_word(owner)}" for owner in owners]
        lines.append("}")
    lines.append("set spare_offenders {")
    lines += [f"    {tcl_word(net)}" for net in nets]
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Holds the spare pins of a routed DEF clear of other nets' wiring on "
                                     "Metal1 and Metal2, and writes router obstructions that keep them clear.")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--cell-lef", default=CELL_LEF)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="fails on any other net's wiring within spacing of a spare pin")
    check.add_argument("def_file", metavar="DEF")
    check.add_argument("--all", action="store_true", help="lists every pin with an intruder, not only the first six")
    blocks = commands.add_parser("obstructions", help="writes spare_obstructions (and spare_offenders) as Tcl")
    blocks.add_argument("def_file", metavar="DEF")
    blocks.add_argument("out", metavar="OUT.tcl")
    blocks.add_argument("--cells-only", action="store_true",
                        help="leave out only the cells that the change list uses, not their whole groups")
    blocks.add_argument("--pins-of", action="append", default=[], metavar="NET",
                        help="boxes over the pins of this tie net alone, less its wiring as it now is "
                             "(spare_tie_obstructions)")
    for command in (check, blocks):
        command.add_argument("--change", action="append", default=[], metavar="FILE",
                             help="change list of a metal-only change; obstructions leave out the groups it uses")
        command.add_argument("--diodes", action="append", default=[], metavar="FILE",
                             help="spare diodes that the metal route joined, as instance, pin and net")
    arguments = parser.parse_args()
    try:
        if arguments.diodes and not arguments.change:
            raise Failure("--diodes needs the change list (--change)")
        listed = read_change(arguments.change, arguments.diodes)
        layout = read_layout(arguments.def_file, arguments.tech_lef, arguments.cell_lef)
        if arguments.command == "check":
            figures, messages = report(layout, len(layout.pins) if arguments.all else SHOWN, listed)
            spare_pins = {(pin["instance"], pin["pin"]) for pin in layout.pins}
            messages += [f"{KIND}: {instance}/{pin} is on {layout.net_of.get((instance, pin)) or 'no net'}, where the "
                         f"change list puts it on {net}" for (instance, pin), net in sorted(listed.items())
                         if (instance, pin) in spare_pins and layout.net_of.get((instance, pin)) != net]
            for name, value in figures.items():
                print(f"{name}: {value}")
            for message in messages:
                print(f"FAIL {message}")
            print(f"spare clearance check {'failed' if messages else 'passed'}: {arguments.def_file}")
            return 1 if messages else 0
        if layout.routed_nets == 0:
            raise Failure("obstructions need a routed DEF, and this one has no routed wiring")
        skipped = {int(instance.split("_")[1]) for instance in used_cells(listed)}
        skipped_cells = frozenset()
        if arguments.cells_only:
            skipped, skipped_cells = set(), frozenset(used_cells(listed))
        if arguments.pins_of:
            named = set(arguments.pins_of)
            pins = [pin for pin in layout.pins if pin["net"] in named]
            missing = sorted(named - {pin["net"] for pin in pins})
            if missing:
                raise Failure(f"--pins-of names nets on no spare pin: {' '.join(missing)}")
            _, _, touched = clearance(layout)
            open_pins = [pin["name"] for index, pin in enumerate(layout.pins) if pin["net"] in named and index not in touched]
            if open_pins:
                raise Failure(f"pins not reached by their tie net's wiring: {' '.join(open_pins)}")
            boxes, _, dropped = obstructions(layout, only=named)
            write_tcl(arguments.out, arguments.def_file, boxes, None, variable="spare_tie_obstructions")
            print(f"spare_tie_obstructions: {len(boxes)} boxes over {len(pins)} pins of {len(named)} tie nets, "
                  f"{dropped / layout.units ** 2:.4f} um2 of slivers left out")
            print(f"wrote {arguments.out}")
            return 0
        # A tie net that runs too close to another group's pin is routed again before the rest, with every other
        # spare pin obstructed, and only then are its own pins obstructed, less its new wiring: holes cut for its old
        # wiring walled it out of its own pins (spare_75_inv_1/A in run 60). A metal-only change routes its groups'
        # ties first in any case, so there the boxes stay as before.
        nets = offenders(layout)
        spare_nets = {pin["net"] for pin in layout.pins}
        ties = [] if arguments.change else [net for net in nets if net in spare_nets]
        boxes, owners, dropped = obstructions(layout, skipped, skipped_cells, frozenset(ties))
        write_tcl(arguments.out, arguments.def_file, boxes, nets, owners if arguments.change else None,
                  None if arguments.change else ties)
        print(f"spare_obstructions: {len(boxes)} boxes on {' and '.join(OBSTRUCTED_LAYERS)}, "
              f"{dropped / layout.units ** 2:.4f} um2 of slivers left out")
        if arguments.cells_only:
            print(f"spare_obstructions_left_out: {len(skipped_cells)} cells that the change uses, "
                  f"{len({pin['instance'] for pin in layout.pins if pin['instance'] not in skipped_cells})} cells "
                  f"obstructed")
        elif arguments.change:
            groups = sorted(skipped)
            print(f"spare_obstructions_left_out: {len(groups)} groups that the change uses "
                  f"({' '.join(f'spare_{group}' for group in groups) or 'none'}), "
                  f"{len({pin['instance'] for pin in layout.pins if pin['group'] not in skipped})} cells obstructed")
        print(f"spare_offenders: {len(nets)} nets")
        if ties:
            print(f"spare_tie_offenders: {len(ties)} tie nets routed first, {sum(pin['net'] in ties for pin in layout.pins)} "
                  f"pins left for their own boxes ({' '.join(ties)})")
        print(f"wrote {arguments.out}")
        return 0
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {KIND}: cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
