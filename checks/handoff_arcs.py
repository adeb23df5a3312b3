#!/usr/bin/env python3
"""usage: checks/handoff_arcs.py MODEL --sdc SDC --out REPORT"""
import argparse
import re
from pathlib import Path

import liberty
from common import Failure, main, need

BIT = re.compile(r"(\w+)\[(\d+)\]")
OBJECTS = re.compile(r"\[(get_ports|get_clocks|get_pins|get_cells|get_nets)\s+(?:\{([^}]*)\}|([^\]\s]+))\s*\]")

# commands that start, end or limit no path, and those that do
IGNORED = {"current_design", "set_clock_uncertainty", "set_propagated_clock", "set_load", "set_input_transition",
           "set_timing_derate", "set_clock_transition", "set_clock_latency", "set_units"}
READ = {"create_clock", "create_generated_clock", "set_input_delay", "set_output_delay", "set_max_delay",
        "set_min_delay", "set_false_path", "set_case_analysis"}

SETUP = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
LAUNCH = {"rising_edge", "falling_edge"}
CLOCK_PIN = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


# Tcl words at the top level, brackets and braces kept whole
def words(statement):
    found, word, depth = [], "", 0
    for character in statement:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += character
    if depth != 0:
        raise Failure(f"brackets do not close in: {statement}")
    return found + ([word] if word else [])


def objects(word, kind):
    if word and not word.startswith("["):
        return set(word.strip("{}").split())
    return {name for command, braced, bare in OBJECTS.findall(word) if command == kind
            for name in (braced or bare).split()}


class Constraints:
    def __init__(self, path):
        self.roots = {}
        self.primary = set()
        self.forwarded = {}
        self.input_delays = {}
        self.output_delays = {}
        self.limited = {}
        self.no_hold = set()
        self.false = set()
        self.constant = set()
        statement, start = "", 0
        for number, line in enumerate(need(path).read_text().splitlines(), 1):
            if not statement:
                start = number
            if line.endswith("\\"):
                statement += line[:-1] + " "
                continue
            statement, line = "", (statement + line).strip()
            if not line or line.startswith("#"):
                continue
            try:
                self.read(words(line))
            except Failure as failure:
                raise Failure(f"{path}:{start}: {failure}")
        if not self.roots:
            raise Failure(f"{path} creates no clock on a port")

    def option(self, parts, name):
        return parts[parts.index(name) + 1] if name in parts else ""

    def read(self, parts):
        command = parts[0]
        if command in IGNORED:
            return
        if command not in READ:
            raise Failure(f"{command} not understood")
        if command == "create_clock":
            ports = objects(parts[-1], "get_ports")
            if len(ports) == 1:
                self.roots[self.option(parts, "-name")] = ports.pop()
                self.primary.add(self.option(parts, "-name"))
        elif command == "create_generated_clock":
            source = objects(self.option(parts, "-source"), "get_ports")
            targets = objects(parts[-1], "get_ports")
            if len(source) != 1:
                raise Failure("a generated clock whose source is not one port")
            source = source.pop()
            self.roots[self.option(parts, "-name")] = source
            for target in targets:
                self.forwarded[target] = source
        elif command in ("set_input_delay", "set_output_delay"):
            clocks = objects(self.option(parts, "-clock"), "get_clocks")
            if len(clocks) != 1:
                raise Failure(f"{command} without one clock")
            clock = clocks.pop()
            sides = {"-min", "-max"} & set(parts) or {"-min", "-max"}
            table = self.input_delays if command == "set_input_delay" else self.output_delays
            for port in objects(parts[-1], "get_ports"):
                for side in sides:
                    table.setdefault(port, set()).add((clock, side))
        elif command in ("set_max_delay", "set_min_delay"):
            value = parts[-1]
            for option in ("-from", "-to", "-through"):
                for port in objects(self.option(parts, option), "get_ports"):
                    self.limited[port] = f"{command} {value}" + (" -ignore_clock_latency" * ("-ignore_clock_latency"
                                                                                            in parts))
        elif command == "set_false_path":
            ports = set()
            for option in ("-from", "-to", "-through"):
                ports |= objects(self.option(parts, option), "get_ports")
            if "-hold" in parts and "-setup" not in parts:
                self.no_hold |= ports
            else:
                self.false |= ports
        elif command == "set_case_analysis":
            self.constant |= objects(parts[-1], "get_ports")

    def clocks_from(self, port, delays, sides):
        return {clock for clock, side in delays.get(port, ()) if side in sides and self.roots.get(clock)}

    # what bounds an arc in the chip, or why nothing does
    def bound(self, pin, related, kind):
        for name in (pin, related):
            if name in self.limited:
                return None, f"{name} is asynchronous, bounded by {self.limited[name]} alone"
            if name in self.false:
                return None, f"{name} is a false path"
            if name in self.constant:
                return None, f"{name} is held constant by case analysis"
        if kind in CLOCK_PIN:
            clocks = [clock for clock in self.primary if self.roots[clock] == pin and pin == (related or pin)]
            return (f"clock {', '.join(sorted(clocks))}", None) if clocks else (None, f"{pin} is no clock's port")
        if kind in SETUP | HOLD:
            if kind in HOLD and pin in self.no_hold:
                return None, f"hold from {pin} is a false path"
            sides = {"-max"} if kind in SETUP else {"-min"}
            clocks = [clock for clock in self.clocks_from(pin, self.input_delays, sides)
                      if self.roots[clock] == related]
            if clocks:
                return f"input delay {'max' if kind in SETUP else 'min'} on {', '.join(sorted(clocks))}", None
            return None, f"{pin} has no {'max' if kind in SETUP else 'min'} input delay on a clock of {related}"
        if kind in LAUNCH:
            clocks = [clock for clock in self.clocks_from(pin, self.output_delays, {"-min", "-max"})
                      if self.roots[clock] == related]
            if clocks:
                return f"output delay on {', '.join(sorted(clocks))}", None
            return None, f"{pin} has no output delay on a clock of {related}"
        if kind == "combinational":
            if self.forwarded.get(pin) == related:
                return f"{pin} forwards the clock of {related}", None
            if self.clocks_from(related, self.input_delays, {"-max"}) and self.output_delays.get(pin):
                return "input and output delays", None
            return None, f"no clock forwarded from {related} to {pin}, and no delays at both ends"
        return None, f"timing type {kind} not understood"


def base_name(pin):
    match = BIT.fullmatch(pin)
    return match[1] if match else pin


def label(names):
    bits = sorted(int(BIT.fullmatch(name)[2]) for name in names if BIT.fullmatch(name))
    name = base_name(next(iter(names)))
    return f"{name}[{bits[-1]}:{bits[0]}]" if bits else name


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    constraints = Constraints(args.sdc)
    cells = liberty.read(args.model).children("cell")
    if len(cells) != 1:
        raise Failure(f"{args.model} holds {len(cells)} cells, where one model was expected")
    arcs = []
    for pin in liberty.pins(cells[0]):
        name = pin.names[0]
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            for related in timing.attributes.get("related_pin", "").split() or [""]:
                arcs.append((name, related, kind))
    if not arcs:
        raise Failure(f"{args.model} has no timing arc")

    groups = {}
    unbound = []
    for name, related, kind in arcs:
        bound, reason = constraints.bound(name, related, kind)
        if bound is None:
            unbound.append((name, related, kind, reason))
        groups.setdefault((base_name(name), related, kind, bound or f"none: {reason}"), set()).add(name)
    rows = [["pin", "from", "arc", "bounded by"]]
    for (_, related, kind, bound), names in sorted(groups.items()):
        rows.append([label(names), related or "-", kind, bound])
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    lines = [f"Arcs of {args.model} against {args.sdc}", ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    asynchronous = sorted(set(constraints.limited) | constraints.false)
    lines += ["", f"asynchronous or false-path pins, which must have no arc: {', '.join(asynchronous) or 'none'}"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if unbound:
        name, related, kind, reason = unbound[0]
        count = "1 arc of the model stands" if len(unbound) == 1 else f"{len(unbound)} arcs of the model stand"
        raise Failure(f"{count} for no path that the constraints bound, the first being {kind} of {name}"
                      f"{' from ' + related if related else ''} ({reason})")
    print(f"handoff_arcs: PASS, {len(arcs)} arcs, each on a path that the constraints bound, and none on "
          f"{', '.join(asynchronous) or 'an asynchronous pin'}")


if __name__ == "__main__":
    main("handoff_arcs", check)
