#!/usr/bin/env python3
"""usage: checks/bench_xstate.py [--design JSON] [--tb DIR] [--work DIR] [--timeout SECONDS]

Runs every run of the bench (the design description's bench plusargs) on the RTL that it names in the four-state simulator of tools/sim.sh,
where flops start unknown. A test passes only if the simulation ends with exit 0, prints BENCH PASS and reports no
error or failed assertion. The sign-off bench runs in a two-state simulator, which starts flops at a value and so
cannot see a start-up that leaves flops unknown."""
import argparse
import json
import re
from pathlib import Path

from common import KIT_MODELS, ROOT, Failure, main, need, simulate

ERROR = re.compile(r"^(ERROR|FATAL|Error|Fatal)\b|assertion failed")


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--tb", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/bench_xstate")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads(need(args.design).read_text())
    bench = design["bench"]
    runs = bench["plusargs"]
    if not runs:
        raise Failure(f"{args.design} lists no bench run")
    sources = sorted(path for pattern in design["files"] for path in ROOT.glob(pattern))
    if not sources:
        raise Failure(f"{args.design} names no RTL file that exists")
    bench_files = [ROOT / name for name in bench["files"]]
    if args.tb is not None:
        bench_files = [args.tb / path.name for path in bench_files]
    files = KIT_MODELS + sources + bench_files
    # each run at the first clock's period, as the sign-off bench runs it
    period = design["clocks"][0]["period_ns"]
    tests = [" ".join(run.split() + [f"+period_ns={period}"]) for run in runs]

    failed = []
    for test in tests:
        folder = args.work / re.sub(r"[^A-Za-z0-9_.=-]+", "_", test.replace("+", "")).strip("_")
        code, lines, log = simulate(bench["top"], files, folder, test.split(), args.timeout)
        errors = [line for line in lines if ERROR.search(line)]
        passed = "BENCH PASS" in lines
        print(f"{test}: exit {code}, {len(errors)} errors, {'BENCH PASS' if passed else 'no BENCH PASS'}")
        for line in errors[:5]:
            print(f"  {line}")
        if code != 0 or errors or not passed:
            failed.append(test)
    if failed:
        raise Failure(f"{len(failed)} of {len(tests)} tests fail in four states: {' '.join(failed)}")
    print(f"bench_xstate: PASS, {len(tests)} tests in four states")


if __name__ == "__main__":
    main("bench_xstate", check)
