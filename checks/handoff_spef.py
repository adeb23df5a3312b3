#!/usr/bin/env python3
"""usage: checks/handoff_spef.py SPEF --netlist V --liberty PAD_LIB --bond-pad CELL --c-unit SCALE --out REPORT"""
import argparse
import re
from pathlib import Path

import liberty
from common import Failure, main, need

PORT = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")
COLUMNS = ["pad cell", "nets", "pad pin", "bond pad", "port", "total", "pad pin in Liberty"]


def netlist_ports(path):
    ports = []
    for line in need(path).read_text().splitlines():
        match = PORT.fullmatch(line)
        if match:
            _, high, low, name = match.groups()
            if high is None:
                ports.append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        elif ports and line.strip():
            break
    if not ports:
        raise Failure(f"{path} declares no port")
    return ports


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ports = []
        self.pins = []
        self.capacitance = {}


# the port nets of a SPEF: their connections and the capacitance on each node, couplings on both of their nodes
def port_nets(path):
    names = {}
    unit = None
    nets = []
    net = None
    section = None
    with open(need(path), errors="replace") as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2] != "PF":
                    raise Failure(f"{path}:{number}: capacitance unit not understood: {line.strip()}")
                unit = float(parts[1])
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split()
                names[key] = name.replace("\\", "")
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                parts = line.split()
                net = Net(names.get(parts[1], parts[1]), float(parts[2]))
                section = "net"
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if net.ports:
                    nets.append(net)
                net = None
                section = None
            elif section == "conn" and line.startswith("*P "):
                net.ports.append(names.get(line.split()[1], line.split()[1]))
            elif section == "conn" and line.startswith("*I "):
                parts = line.split()
                if "*D" not in parts:
                    raise Failure(f"{path}:{number}: pin without its cell: {line.strip()}")
                instance, _, pin = parts[1].rpartition(":")
                net.pins.append((names.get(instance, instance), pin, parts[parts.index("*D") + 1]))
            elif section == "cap" and net.ports:
                parts = line.split()
                if len(parts) not in (3, 4):
                    raise Failure(f"{path}:{number}: capacitance line not understood: {line.strip()}")
                for node in parts[1:-1]:
                    node = ":".join(names.get(part, part) for part in node.split(":"))
                    net.capacitance[node] = net.capacitance.get(node, 0.0) + float(parts[-1])
    if unit is None:
        raise Failure(f"{path} gives no capacitance unit")
    if net is not None:
        raise Failure(f"{path} ends inside the net {net.name}")
    return unit, nets


# the pad pin's capacitance in the Liberty of each pad cell, None where the pin has none
def liberty_pads(path):
    pads = {}
    for cell in liberty.read(path).children("cell"):
        for pin in liberty.pins(cell):
            if pin.attributes.get("is_pad") == "true":
                value = pin.attributes.get("capacitance")
                pads[cell.names[0]] = float(value) if value is not None else None
    if not pads:
        raise Failure(f"{path} has no pad cell with a pin marked is_pad")
    return pads


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--bond-pad", required=True)
    parser.add_argument("--c-unit", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    ports = netlist_ports(args.netlist)
    pads = liberty_pads(args.liberty)
    unit, nets = port_nets(args.spef)
    if abs(unit - args.c_unit) > 1e-9:
        raise Failure(f"{args.spef} gives its capacitance in units of {unit} pF, where this corner's is {args.c_unit}")

    by_port = {}
    for net in nets:
        for port in net.ports:
            by_port[port] = net
    missing = [port for port in ports if port not in by_port]
    extra = sorted(set(by_port) - set(ports))
    if missing or extra:
        raise Failure(f"{len(missing)} ports of {args.netlist} have no net in {args.spef} ({', '.join(missing[:5])}) "
                      f"and {len(extra)} nets are on ports that it lacks ({', '.join(extra[:5])})")

    faults = []
    rows = {}
    for port in ports:
        net = by_port[port]
        if len(net.ports) != 1:
            others = ", ".join(other for other in net.ports if other != port)
            faults.append(f"{port}: its net also reaches the ports {others}")
            continue
        pad_pins = [(instance, pin, cell) for instance, pin, cell in net.pins if cell in pads]
        bond_pins = [(instance, pin, cell) for instance, pin, cell in net.pins if cell == args.bond_pad]
        others = [f"{instance}:{pin} ({cell})" for instance, pin, cell in net.pins
                  if cell not in pads and cell != args.bond_pad]
        if len(pad_pins) != 1 or len(bond_pins) != 1 or others:
            faults.append(f"{port}: {len(pad_pins)} pad cells and {len(bond_pins)} bond pads on its net, where one of "
                          f"each was expected{', and ' + ', '.join(others) if others else ''}")
            continue
        pad_node = "{}:{}".format(*pad_pins[0][:2])
        bond_node = "{}:{}".format(*bond_pins[0][:2])
        pad_value = net.capacitance.get(pad_node, 0.0) * unit
        bond_value = net.capacitance.get(bond_node, 0.0) * unit
        port_value = net.capacitance.get(port, 0.0) * unit
        listed = sum(net.capacitance.values())
        if pad_value <= 0:
            faults.append(f"{port}: no capacitance on the pad cell's pad pin ({pad_node}, {pad_pins[0][2]}), whose "
                          "metal its Liberty does not count")
        if bond_value <= 0:
            faults.append(f"{port}: no capacitance on the bond pad ({bond_node}), which no Liberty counts")
        if abs(listed - net.total) > 1e-4 * max(1.0, net.total):
            faults.append(f"{port}: the net's total {net.total} differs from the sum of its capacitances, {listed:.6g}")
        rows.setdefault(pad_pins[0][2], []).append((pad_value, bond_value, port_value, net.total * unit))

    def spread(values):
        low, high = f"{min(values):.3f}", f"{max(values):.3f}"
        return low if low == high else f"{low} to {high}"

    table = [COLUMNS]
    for cell, values in sorted(rows.items()):
        liberty_value = pads[cell]
        table.append([cell, str(len(values))] + [spread([row[column] for row in values]) for column in range(4)]
                     + ["none" if liberty_value is None else f"{liberty_value:.4f}"])
    widths = [max(len(row[column]) for row in table) for column in range(len(COLUMNS))]
    lines = [f"Port nets of {args.spef}, pad cell to bond pad, in pF (capacitance unit {unit} pF)", ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines += ["", f"pad pin capacitance in Liberty from {args.liberty}"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines + [""] + faults) + "\n")
    print("\n".join(lines))

    if faults:
        print("\n".join(faults[:10]))
        raise Failure(f"{len(faults)} faults on the port nets, the first being {faults[0]}")
    counted = [row for values in rows.values() for row in values]
    print(f"handoff_spef: PASS, {len(counted)} port nets each carry their pad cell's pad pin "
          f"({spread([row[0] for row in counted])} pF) and bond pad ({spread([row[1] for row in counted])} pF)")


if __name__ == "__main__":
    main("handoff_spef", check)
