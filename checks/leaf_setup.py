#!/usr/bin/env python3
"""usage: checks/leaf_setup.py [--rtl DIR] [--tb DIR] [--design JSON]... [--seed N] [--work DIR] [--timeout SECONDS]"""
import argparse
import json
import re
from pathlib import Path

from common import KIT_MODELS, ROOT, Failure, main, need, simulate

TEST = "+test=leaf_take"
TRIALS = 26
PLACED_LEAD = 0.05
COMMANDS = 4
POINTS = ("load", "take", "write")
NUMBER = r"(\d+\.\d+)"
TRIAL = re.compile(rf"leaf_take: trial (\d+), command ([0-3]), (load|take|write) edge, lead {NUMBER} ns, ([0-4]) of 4 "
                   r"leaves new")
PLACED = re.compile(rf"setup: placement (\d+), rst_n fell at {NUMBER} ns, {NUMBER} ns before the (load|take|write) "
                    rf"edge of leaf (\d+) at {NUMBER} ns")
DISTURBED = re.compile(rf"setup: (mgmt request|repl take|edge reset) at {NUMBER} ns: (.+) -> (.+), (\d+) of (\d+) "
                       r"inputs moved")
UNKNOWN = re.compile(rf"setup: (mgmt request|repl take|edge reset) at {NUMBER} ns: next state unknown, left as .+")
MIXED = re.compile(rf"setup: repl took a mixed write at {NUMBER} ns: index [0-9a-f]{{3}} data [0-9a-f]{{8}}")
WRITTEN = re.compile(rf"setup: leaf (\d+) written in reset at {NUMBER} ns: [0-9a-f]{{8}}")
SUMMARY = re.compile(r"leaf setup: (\d+) placements, disturbances (\d+) mgmt request, (\d+) repl take, (\d+) edge "
                     r"reset, (\d+) unknown, (\d+) mixed writes taken, (\d+) leaf writes in reset")
OURS = ("setup:", "leaf setup:", "leaf_take:")
UNNAMED = re.compile(r"ERROR at .*: leaf_take: trial \d+, leaf \d+ holds .* not named by its cell .*")
ERROR = re.compile(r"^(ERROR|FATAL|Error|Fatal)\b|assertion failed")


def parse(lines):
    found = {pattern: [] for pattern in (TRIAL, PLACED, DISTURBED, UNKNOWN, MIXED, WRITTEN, SUMMARY)}
    unparsed = []
    for line in lines:
        if not line.startswith(OURS):
            continue
        for pattern, matches in found.items():
            match = pattern.fullmatch(line)
            if match:
                matches.append(match)
                break
        else:
            unparsed.append(line)
    return found, unparsed


def judge_trials(period, trials, placements):
    problems = []
    numbers = [int(match[1]) for match in trials]
    if numbers != list(range(TRIALS)):
        problems.append(f"at {period} ns the bench reported trials {numbers[:5]}... ({len(numbers)} lines), not 0 to "
                        f"{TRIALS - 1}")
    if len(placements) != len(trials):
        problems.append(f"at {period} ns {len(placements)} placements of rst_n against {len(trials)} trials")
    for trial, placement in zip(trials, placements):
        if placement[4] != trial[3] or abs(float(placement[3]) - float(trial[4])) > 0.0005:
            problems.append(f"at {period} ns trial {trial[1]} asked for a {trial[4]} ns lead before its {trial[3]} "
                            f"edge, but rst_n fell {placement[3]} ns before a {placement[4]} edge")
    covered = {(int(match[2]), match[3]) for match in trials if abs(float(match[4]) - PLACED_LEAD) < 0.0005}
    missing = [f"command {command} {point}" for command in range(COMMANDS) for point in POINTS
               if (command, point) not in covered]
    if missing:
        problems.append(f"at {period} ns no trial placed rst_n {PLACED_LEAD} ns before the edge of "
                        f"{', '.join(missing)}")
    return problems


def run_period(period, seed, files, work, timeout_s):
    code, lines, log = simulate("leaf_setup_tb", files, work, [TEST, f"+period_ns={period}", f"+seed={seed}"],
                                timeout_s)
    found, unparsed = parse(lines)
    errors = [line for line in lines if ERROR.search(line)]
    unnamed = [line for line in lines if UNNAMED.fullmatch(line)]
    passed = "BENCH PASS" in lines
    shown = [match[0] for match in found[DISTURBED] if match[1] != "edge reset"] + [match[0] for match in found[MIXED]]
    for line in shown[:12] + errors[:8] + unparsed[:3]:
        print(f"  {line}")
    if len(found[SUMMARY]) != 1:
        return None, [f"at {period} ns the wrapper gave no summary (exit {code}), see {log}"]
    placed, mgmt, repl, edge, unknown, mixed, writes = (int(value) for value in found[SUMMARY][0].groups())
    loaded = sum(1 for match in found[DISTURBED]
                 if match[1] == "mgmt request" and match[4].startswith("valid 1 write 1"))
    print(f"{period} ns: exit {code}, {'BENCH PASS' if passed else 'no BENCH PASS'}, {placed} placements, disturbances "
          f"{mgmt} mgmt request, {repl} repl take, {edge} edge reset, {loaded} mixed writes loaded by mgmt and {mixed} "
          f"taken by repl, {writes} leaf writes in reset")

    problems = []
    if unparsed:
        problems.append(f"at {period} ns {len(unparsed)} lines could not be read, first: {unparsed[0]}")
    if unnamed:
        problems.append(f"at {period} ns leaves written that the cell did not name ({len(unnamed)}), first: "
                        f"{unnamed[0]}")
    if code != 0 or errors or not passed:
        problems.append(f"at {period} ns the bench failed (exit {code}, {len(errors)} errors), see {log}")
    if placed != TRIALS:
        problems.append(f"at {period} ns rst_n was placed {placed} times, not {TRIALS}")
    counted = {group: sum(1 for match in found[DISTURBED] if match[1] == group)
               for group in ("mgmt request", "repl take", "edge reset")}
    if (counted["mgmt request"], counted["repl take"], counted["edge reset"], len(found[UNKNOWN]), len(found[MIXED]),
            len(found[WRITTEN]), len(found[PLACED])) != (mgmt, repl, edge, unknown, mixed, writes, placed):
        problems.append(f"at {period} ns the summary's counts differ from the lines printed, see {log}")
    if unknown:
        problems.append(f"at {period} ns the model met {unknown} unknown next states, first: {found[UNKNOWN][0][0]}")
    problems += judge_trials(period, found[TRIAL], found[PLACED])
    if mgmt == 0:
        problems.append(f"at {period} ns the model never disturbed the mgmt request group")
    # a mended repl samples only registers that move at edges, so the group counts as exercised once it took a
    # request that the mgmt model mixed
    if repl == 0 and mixed == 0:
        problems.append(f"at {period} ns the model never disturbed the repl take group, nor did repl take a mixed "
                        f"write ({loaded} loaded by mgmt)")
    return (placed, mgmt, repl, edge, loaded, mixed, writes), problems


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--tb", type=Path, default=ROOT / "tb")
    parser.add_argument("--design", type=Path, action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/leaf_setup")
    parser.add_argument("--timeout", type=int, default=900)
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
    files = KIT_MODELS + sources + bench + [ROOT / "checks/leaf_setup_tb.sv"]

    counts = []
    problems = []
    for period in periods:
        count, found = run_period(period, args.seed, files, args.work / f"period_{period}", args.timeout)
        counts.append(count)
        problems += found
    if problems:
        raise Failure("; ".join(problems))
    print(f"leaf_setup: PASS on {len(sources)} files of {args.rtl}, seed {args.seed}, at "
          f"{' and '.join(f'{p} ns' for p in periods)}, "
          + "; ".join(f"{placed} placements, disturbances {mgmt} mgmt request, {repl} repl take and {edge} edge reset, "
                      f"{loaded} mixed writes loaded and {mixed} taken, {writes} leaf writes in reset"
                      for placed, mgmt, repl, edge, loaded, mixed, writes in counts))


if __name__ == "__main__":
    main("leaf_setup", check)
