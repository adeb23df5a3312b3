#!/usr/bin/env python3
"""usage: checks/handoff_compare.py CHIP_PORTS MODEL_PORTS --sdc SDC --corner NAME --out REPORT [--optimism NS]"""
import argparse
import re
from pathlib import Path

from common import Failure, main, need

ROW = re.compile(r"(\S+) (\S+) (setup|hold|output_max|output_min) (-?\d+\.\d+)")
BIT = re.compile(r"(\w+)\[(\d+)\]")
PORTS = re.compile(r"get_ports \{([^}]*)\}")
COLUMNS = ["port", "clock", "check", "chip", "model", "difference", "at"]


def slacks(path):
    rows = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        match = ROW.fullmatch(line)
        if not match:
            raise Failure(f"{path}:{number}: line not understood: {line}")
        port, clock, check, slack = match.groups()
        if (port, clock, check) in rows:
            raise Failure(f"{path}:{number}: {check} of {port} ({clock}) given twice")
        rows[port, clock, check] = float(slack)
    return rows


# ports bounded by set_max_delay -ignore_clock_latency, which the model leaves without an arc
def bound_ports(sdc):
    found = set()
    for statement in need(sdc).read_text().replace("\\\n", " ").splitlines():
        words = statement.split()
        if words[:1] == ["set_max_delay"] and "-ignore_clock_latency" in words:
            for names in PORTS.findall(statement):
                found.update(names.split())
    return found


def base_name(port):
    match = BIT.fullmatch(port)
    return match[1] if match else port


# one line for each port or bus, with the worst bit of each column and the bit of the largest difference
def group_rows(keys, chip, model):
    groups = {}
    for key in keys:
        port, clock, check = key
        groups.setdefault((base_name(port), clock, check), []).append(key)
    lines = []
    for (name, clock, check), members in sorted(groups.items()):
        bits = sorted(int(BIT.fullmatch(port)[2]) for port, _, _ in members if BIT.fullmatch(port))
        label = f"{name}[{bits[-1]}:{bits[0]}]" if bits else name
        widest = max(members, key=lambda key: abs(model[key] - chip[key]))
        lines.append([label, clock, check, f"{min(chip[key] for key in members):.3f}",
                      f"{min(model[key] for key in members):.3f}", f"{model[widest] - chip[widest]:+.3f}", widest[0]])
    return lines


def format_bound(keys, chip):
    lines = [["port", "clock", "check", "chip"]]
    for port, clock, check in sorted(keys):
        lines.append([port, clock, check, f"{chip[port, clock, check]:.3f}"])
    widths = [max(len(row[column]) for row in lines) for column in range(4)]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]


def format_table(lines):
    widths = [max(len(str(row[column])) for row in [COLUMNS] + lines) for column in range(len(COLUMNS))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [COLUMNS] + lines]


def largest(keys, chip, model):
    key = max(keys, key=lambda key: abs(model[key] - chip[key]))
    return f"{model[key] - chip[key]:+.3f} ns, {key[2]} of {key[0]} ({key[1]})"


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("chip_ports")
    parser.add_argument("model_ports")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--optimism", type=float, default=0.01)
    args = parser.parse_args()

    chip = slacks(args.chip_ports)
    model = slacks(args.model_ports)
    bound = bound_ports(args.sdc)
    if not bound:
        raise Failure(f"{args.sdc} bounds no port with set_max_delay -ignore_clock_latency, which the chip's "
                      "constraints do")
    clocked = [key for key in chip if key[0] not in bound]
    bounded = [key for key in chip if key[0] in bound]
    if not clocked:
        raise Failure(f"{args.chip_ports} has no port that is timed against a clock")
    timed_bound = sorted(key for key in model if key[0] in bound)
    if timed_bound:
        key = timed_bound[0]
        raise Failure(f"the model times {len(timed_bound)} checks on ports that the chip bounds by set_max_delay "
                      f"alone, the first being {key[2]} of {key[0]} ({key[1]})")
    missing = sorted(set(clocked) - set(model))
    extra = sorted(set(model) - set(clocked))
    if missing or extra:
        first = (missing or extra)[0]
        raise Failure(f"{len(missing)} checks of the chip are missing in the model and {len(extra)} are the model's "
                      f"alone, the first being {first[2]} of {first[0]} ({first[1]})")
    lines = [f"Timing model against the chip at the {args.corner} corner", "",
             "Slack in ns at each port under the hand-off constraints of the func mode, from the chip's database and "
             "SPEF and from", "the model in a top of its own. The difference is the model's slack less the chip's, "
             "so it is positive where the", "model is optimistic. A bus shows the worst bit of each slack and the bit "
             "of the largest difference.", ""]
    lines += format_table(group_rows(clocked, chip, model))
    lines += ["", "Asynchronous ports, bounded by set_max_delay -ignore_clock_latency in the chip and without an arc "
              "in the model:", ""]
    lines += format_bound(bounded, chip) if bounded else ["none"]
    lines += ["", f"largest difference, clocked ports: {largest(clocked, chip, model)}"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    optimistic = sorted((key for key in clocked if model[key] - chip[key] > args.optimism),
                        key=lambda key: chip[key] - model[key])
    if optimistic:
        key = optimistic[0]
        raise Failure(f"the model is optimistic by up to {model[key] - chip[key]:.3f} ns ({key[2]} of {key[0]}, "
                      f"{key[1]}) at {len(optimistic)} checks, over the {args.optimism:.3f} ns allowed")
    print(f"handoff_compare: PASS, {len(clocked)} checks compared at the {args.corner} corner, the model nowhere "
          f"optimistic by over {args.optimism:.3f} ns, and {len(bounded)} checks on asynchronous ports left to the "
          "chip's bounds")


if __name__ == "__main__":
    main("handoff_compare", check)
