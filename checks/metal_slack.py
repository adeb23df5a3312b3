#!/usr/bin/env python3
"""usage: checks/metal_slack.py TIMING_DIR [--out REPORT] [--tolerance NS] [--setup-margin NS] [--hold-margin NS]

Compares every endpoint's slack of the changed database with the release's, setup at slow and hold at fast, func and
shift, at each grade, from the tables that checks/metal_timing.tcl writes. Endpoints outside the changed nets' fan-out
cones must stay within the tolerance of the release and never fall below zero; those inside must meet. Endpoints that
the sinks of a changed clock net capture at or launch to must keep the setup and hold margins. Endpoints in the fan-out
of a data net whose coupling to a rerouted net changed, and those of the registers whose clock arrival moved below a
clock net whose coupling changed, must keep the margins or stay within the tolerance and at or above zero."""
import argparse
import sys
from pathlib import Path

GRADES = {"155": "155.52 MHz (6.4300 ns)", "116": "116.64 MHz (8.5734 ns)"}
CHECKS = {"slow": "setup", "fast": "hold"}


def fail(message):
    print(f"metal_slack: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: cannot read '{line}'")
        mode, endpoint, slack = fields
        try:
            slacks[(mode, endpoint)] = float(slack)
        except ValueError:
            fail(f"{path}:{number}: slack '{slack}' is not a number")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def read_cone(path):
    if not path.is_file():
        fail(f"{path} is missing")
    cone = set(path.read_text().split())
    if not cone:
        fail(f"{path} holds no endpoint: the changed nets reach none")
    return cone


def read_clocked(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return set(path.read_text().split())


def read_coupled_nets(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# coupling to a rerouted net changed by more than "):
        fail(f"{path} does not begin with its coupling tolerance")
    nets = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ("data", "clock"):
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            nets[fields[0]] = (fields[1], *(float(field) for field in fields[2:5]), fields[5])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    return lines[0][2:], nets


def read_clock_pins(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# clock arrival below a coupled clock net moved by more than "):
        fail(f"{path} does not begin with its arrival bound")
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("moved", "held"):
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            move = None if fields[4] == "none" else float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        pins[fields[0]] = (fields[1], move)
    return lines[0][2:], pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--setup-margin", type=float, default=0.15)
    parser.add_argument("--hold-margin", type=float, default=0.05)
    args = parser.parse_args()

    rows = []
    clock_rows = []
    coupled_rows = []
    coupling_rules = set()
    arrival_rules = set()
    arrival_rows = []
    failures = []
    worst = None
    margins = {"slow": args.setup_margin, "fast": args.hold_margin}
    for grade, grade_name in GRADES.items():
        for corner, check in CHECKS.items():
            release = read_table(args.timing / f"release_{corner}_{grade}.tsv")
            changed = read_table(args.timing / f"changed_{corner}_{grade}.tsv")
            cone = read_cone(args.timing / f"changed_{corner}_{grade}.cone")
            clocked = read_clocked(args.timing / f"changed_{corner}_{grade}.clock")
            coupled = read_clocked(args.timing / f"changed_{corner}_{grade}.coupled")
            rule, coupled_nets = read_coupled_nets(args.timing / f"changed_{corner}_{grade}.coupled_nets")
            coupling_rules.add(rule)
            arrival_rule, clock_pins = read_clock_pins(args.timing / f"changed_{corner}_{grade}.coupled_clock_pins")
            arrival_rules.add(arrival_rule)
            clock_net_count = sum(1 for net in coupled_nets.values() if net[0] == "clock")
            if clock_net_count and not clock_pins:
                fail(f"{clock_net_count} coupled clock nets have no clock pin below them, {grade}, {corner}")
            moved_count = sum(1 for kind, move in clock_pins.values() if kind == "moved")
            largest_pin = max(((abs(move), move, pin) for pin, (kind, move) in clock_pins.items()
                               if move is not None and abs(move) != float("inf")),
                              default=None)
            arrival_rows.append((grade, corner, len(coupled_nets) - clock_net_count, clock_net_count, len(clock_pins),
                                 moved_count, largest_pin))
            if coupled_nets and not coupled:
                fail(f"{len(coupled_nets)} nets of changed coupling reach no endpoint, {grade}, {corner}")
            only = set(release) ^ {key for key in changed if key[1] not in clocked or key in release}
            if only:
                mode, endpoint = sorted(only)[0]
                fail(f"{len(only)} endpoints are timed in one database only, among them {endpoint} ({mode}), "
                     f"{grade}, {corner}")
            clock_keys = sorted(key for key in changed if key[1] in clocked)
            clock_worst = min(((changed[key], key) for key in clock_keys), default=None)
            clock_rows.append((grade, corner, check, len(clock_keys), clock_worst))
            below = sorted((changed[key], key) for key in clock_keys if changed[key] < margins[corner] - 5e-5)
            if below:
                slack, key = below[0]
                failures.append(f"{grade_name}, {check} at {corner}: {len(below)} endpoints of the changed clock nets' "
                                f"sinks below {margins[corner]:.3f} ns, the worst {key[1]} ({key[0]}) at {slack:.3f} ns")
            changed_sets = cone | clocked | coupled
            coupled_only = coupled - cone - clocked
            for mode in ("func", "shift"):
                keys = [key for key in release if key[0] == mode]
                outside = [key for key in keys if key[1] not in changed_sets]
                coupled_keys = [key for key in keys if key[1] in coupled_only]
                coupled_moves = sorted(((changed[key] - release[key], key) for key in coupled_keys),
                                       key=lambda item: -abs(item[0]))
                coupled_worst = min(((changed[key], key) for key in coupled_keys), default=None)
                coupled_rows.append((grade, mode, corner, check, len(coupled_nets), len(coupled_keys), coupled_worst,
                                     coupled_moves[0] if coupled_moves else None))
                bar = margins[corner]
                short = sorted((changed[key], delta, key) for delta, key in coupled_moves
                               if changed[key] < bar - 5e-5 and abs(delta) > args.tolerance + 5e-5)
                coupled_negative = sorted((changed[key], delta, key) for delta, key in coupled_moves
                                          if changed[key] < bar - 5e-5 and changed[key] < 0
                                          and abs(delta) <= args.tolerance + 5e-5)
                inside = [key for key in keys if key[1] in cone and key[1] not in clocked]
                moves = sorted(((changed[key] - release[key], key) for key in outside), key=lambda item: -abs(item[0]))
                largest, largest_key = moves[0] if moves else (0.0, None)
                moved = [(delta, key) for delta, key in moves if abs(delta) > args.tolerance + 5e-5]
                negative = sorted((changed[key], key) for key in outside if changed[key] < 0)
                cone_slack = min((changed[key] for key in inside), default=None)
                cone_release = min((release[key] for key in inside), default=None)
                rows.append((grade, mode, corner, check, len(keys), len(inside), largest, largest_key, cone_release,
                             cone_slack))
                if worst is None or abs(largest) > abs(worst[0]):
                    worst = (largest, largest_key, grade, corner)
                label = f"{grade_name}, {mode} {check} at {corner}"
                if moved:
                    delta, key = moved[0]
                    failures.append(f"{label}: {len(moved)} endpoints outside the changed cones moved more than "
                                    f"{args.tolerance * 1000:.0f} ps, the largest {key[1]} by {delta * 1000:+.1f} ps")
                if short:
                    slack, delta, key = short[0]
                    failures.append(f"{label}: {len(short)} coupling-changed endpoints below {bar:.3f} ns that moved "
                                    f"more than {args.tolerance * 1000:.0f} ps, the worst {key[1]} ({key[0]}) at "
                                    f"{slack:.3f} ns, moved by {delta * 1000:+.1f} ps")
                if coupled_negative:
                    slack, delta, key = coupled_negative[0]
                    failures.append(f"{label}: {len(coupled_negative)} coupling-changed endpoints below 0 ns within "
                                    f"{args.tolerance * 1000:.0f} ps of the release, the worst {key[1]} ({key[0]}) at "
                                    f"{slack:.3f} ns, moved by {delta * 1000:+.1f} ps")
                if negative:
                    slack, key = negative[0]
                    failures.append(f"{label}: {len(negative)} endpoints outside the changed cones below zero, "
                                    f"the worst {key[1]} at {slack:.3f} ns")
                if cone_slack is not None and cone_slack < 0:
                    failures.append(f"{label}: a changed path fails at {cone_slack:.3f} ns")
            if not any(key[1] in cone for key in release):
                failures.append(f"{grade_name} at {corner}: no endpoint of the changed cones is timed")

    lines = ["slack of the changed database against the release, extracted wires, capacitance times 1.12 at slow and "
             "0.88 at fast", "",
             "Endpoints outside every changed set must stay within "
             f"{args.tolerance * 1000:.0f} ps of the release and at or above 0 ns, as before.",
             "An endpoint in the fan-out of a data net whose " + " ".join(sorted(coupling_rules)) + ", in either "
             "mode, is coupling-changed. Below a clock net whose coupling changed, an endpoint is coupling-changed "
             "only where a register that captures at it or launches to it has a func mode clock arrival that "
             + " ".join(sorted(rule.split(" net ", 1)[1] for rule in arrival_rules)) + ".",
             f"A coupling-changed endpoint passes at or above {args.setup_margin:.3f} ns setup and "
             f"{args.hold_margin:.3f} ns hold, or within {args.tolerance * 1000:.0f} ps of the release and at or "
             "above 0 ns.",
             "Endpoints in the changed nets' fan-out cones must stay at or above 0 ns.", "",
             f"{'grade':>5} {'mode':<5} {'check':<5} {'endpoints':>9} {'in cones':>8} {'largest move ps':>15} "
             f"{'cones release ns':>16} {'cones changed ns':>16}  endpoint moved most outside all changed sets"]
    coupled_lines = ["", "coupling-changed endpoints, outside the cones and the changed clock nets' sinks",
                     f"{'grade':>5} {'mode':<5} {'check':<5} {'nets':>5} {'endpoints':>9} {'worst ns':>9} "
                     f"{'largest move ps':>15}  endpoint moved most"]
    for grade, mode, corner, check, net_count, count, coupled_worst, coupled_move in coupled_rows:
        shown = "none" if coupled_worst is None else f"{coupled_worst[0]:.3f}"
        moved = "none" if coupled_move is None else f"{coupled_move[0] * 1000:+.1f}"
        name = "-" if coupled_move is None else coupled_move[1][1]
        coupled_lines.append(f"{grade:>5} {mode:<5} {check:<5} {net_count:>5} {count:>9} {shown:>9} {moved:>15}  "
                             f"{name}")
    arrival_lines = ["", "coupled nets and the clock pins below the coupled clock nets",
                     f"{'grade':>5} {'corner':<6} {'data nets':>9} {'clock nets':>10} {'clock pins':>10} "
                     f"{'moved':>5} {'largest arrival move ps':>23}  clock pin moved most"]
    for grade, corner, data_count, clock_count, pin_count, moved_count, largest_pin in arrival_rows:
        shown, name = ("none", "-") if largest_pin is None else (f"{largest_pin[1] * 1000:+.2f}", largest_pin[2])
        arrival_lines.append(f"{grade:>5} {corner:<6} {data_count:>9} {clock_count:>10} {pin_count:>10} "
                             f"{moved_count:>5} {shown:>23}  {name}")
    clock_lines = ["", "endpoints that the sinks of the changed clock nets capture at or launch to, both modes, setup "
                   f"at or above {args.setup_margin:.3f} ns and hold at or above {args.hold_margin:.3f} ns",
                   f"{'grade':>5} {'check':<5} {'corner':<6} {'endpoints':>9} {'worst ns':>9}  worst endpoint"]
    for grade, corner, check, count, clock_worst in clock_rows:
        shown, name = ("none", "-") if clock_worst is None else (f"{clock_worst[0]:.3f}",
                                                                 f"{clock_worst[1][1]} ({clock_worst[1][0]})")
        clock_lines.append(f"{grade:>5} {check:<5} {corner:<6} {count:>9} {shown:>9}  {name}")
    for grade, mode, corner, check, count, inside, largest, key, cone_release, cone_slack in rows:
        shown = "none" if cone_slack is None else f"{cone_slack:.3f}"
        shown_release = "none" if cone_release is None else f"{cone_release:.3f}"
        lines.append(f"{grade:>5} {mode:<5} {check:<5} {count:>9} {inside:>8} {largest * 1000:>+15.1f} "
                     f"{shown_release:>16} {shown:>16}  {key[1] if key else '-'}")
    lines += arrival_lines
    lines += coupled_lines
    lines += clock_lines
    lines.append("")
    if worst and worst[1]:
        lines.append(f"largest move outside all changed sets: {worst[0] * 1000:+.1f} ps at {worst[1][1]} "
                     f"({worst[1][0]}, {worst[2]}, {worst[3]})")
    lines += [f"FAIL: {failure}" for failure in failures] or ["PASS"]
    report = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(report)
    print(report, end="")
    if failures:
        fail(failures[0])


if __name__ == "__main__":
    main()
