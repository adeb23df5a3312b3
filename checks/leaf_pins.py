#!/usr/bin/env python3
"""usage: checks/leaf_pins.py [--rtl DIR] [--tb DIR] [--design JSON]... [--work DIR] [--timeout SECONDS]"""
import argparse
import json
import re
from pathlib import Path

from common import KIT_MODELS, ROOT, Failure, main, need, simulate

TEST = "+test=leaf_reset"
MOVE = re.compile(r"u_leaf[01] A_(MEN|WEN|ADDR|DIN) moved at .*")
PINS = re.compile(r"leaf pins: (\d+) and (\d+) A_CLK edges, (\d+) and (\d+) moves off them")
FALLS = re.compile(r"rst_n: (\d+) falls, (\d+) under a quarter period before a core_clk edge, (\d+) of them with a "
                   r"leaf write pending")
ERROR = re.compile(r"^(ERROR|FATAL|Error|Fatal)\b|assertion failed")


def run_period(period, files, work, timeout_s):
    code, lines, log = simulate("leaf_pins_tb", files, work, [TEST, f"+period_ns={period}"], timeout_s)
    moves = [line for line in lines if MOVE.fullmatch(line)]
    pins = [PINS.fullmatch(line) for line in lines if PINS.fullmatch(line)]
    falls = [FALLS.fullmatch(line) for line in lines if FALLS.fullmatch(line)]
    errors = [line for line in lines if ERROR.search(line)]
    passed = "BENCH PASS" in lines
    for line in moves[:4] + errors[:5]:
        print(f"  {line}")
    if len(pins) != 1 or len(falls) != 1:
        return 0, [f"at {period} ns the watcher gave no summary (exit {code}), see {log}"]
    edges0, edges1, moves0, moves1 = (int(value) for value in pins[0].groups())
    count, late, hits = (int(value) for value in falls[0].groups())
    print(f"{period} ns: exit {code}, {'BENCH PASS' if passed else 'no BENCH PASS'}, {edges0} and {edges1} A_CLK "
          f"edges, {moves0 + moves1} pin moves off them, {count} falls of rst_n, {hits} with a leaf write pending "
          f"under a quarter period before a core_clk edge")

    problems = []
    if moves0 + moves1 > 0 or moves:
        problems.append(f"at {period} ns the leaf tables' pins moved {moves0 + moves1} times off the rising edges of "
                        f"A_CLK, first: {moves[0] if moves else 'not printed'}, last printed: "
                        f"{moves[-1] if moves else 'none'}")
    if edges0 == 0 or edges1 == 0:
        problems.append(f"at {period} ns a leaf table's A_CLK never rose")
    if hits == 0:
        problems.append(f"at {period} ns no rst_n fell with a leaf write pending under a quarter period before a "
                        f"core_clk edge ({late} of {count} falls in that window)")
    if code != 0 or errors or not passed:
        problems.append(f"at {period} ns the bench failed (exit {code}, {len(errors)} errors), see {log}")
    return hits, problems


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--tb", type=Path, default=ROOT / "tb")
    parser.add_argument("--design", type=Path, action="append")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/leaf_pins")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    designs = args.design or [ROOT / "design_1k_155.json", ROOT / "design_1k.json"]
    periods = []
    for design in designs:
        clocks = json.loads(need(design).read_text())["clocks"]
        periods.append(clocks[0]["period_ns"])
    sources = sorted(args.rtl.glob("*.sv"))
    if not sources:
        raise Failure(f"no RTL in {args.rtl}")
    bench = [args.tb / "sungari_ref.sv", args.tb / "sungari_tb.sv"]
    files = KIT_MODELS + sources + bench + [ROOT / "checks/leaf_pins_tb.sv"]

    hits = []
    problems = []
    for period in periods:
        count, found = run_period(period, files, args.work / f"period_{period}", args.timeout)
        hits.append(count)
        problems += found
    if problems:
        raise Failure("; ".join(problems))
    print(f"leaf_pins: PASS on {len(sources)} files of {args.rtl}, at {' and '.join(f'{p} ns' for p in periods)}, "
          f"{' and '.join(str(count) for count in hits)} resets with a leaf write pending")


if __name__ == "__main__":
    main("leaf_pins", check)
