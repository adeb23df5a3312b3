#!/usr/bin/env python3
"""usage: checks/bench_xstate.py [--tb DIR] [--work DIR] [--timeout SECONDS]

Runs every test of the bench (design.json, bench plusargs) on the RTL in the four-state simulator of tools/sim.sh,
where flops start unknown. A test passes only if the simulation ends with exit 0, prints BENCH PASS and reports no
error or failed assertion. The sign-off bench runs in a two-state simulator, which starts flops at a value and so
cannot see a start-up that leaves flops unknown."""
import argparse
import json
import re
from pathlib import Path

from common import KIT_MODELS, ROOT, Failure, main, simulate

ERROR = re.compile(r"^(ERROR|FATAL|Error|Fatal)\b|assertion failed")


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tb", type=Path, default=ROOT / "tb")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/bench_xstate")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    tests = [arg.split("=", 1)[1] for arg in bench["plusargs"] if arg.startswith("+test=")]
    if not tests:
        raise Failure("design.json lists no bench test")
    sources = sorted((ROOT / "rtl").glob("*.sv"))
    if not sources:
        raise Failure("no RTL in rtl/")
    files = KIT_MODELS + sources + [args.tb / Path(name).name for name in bench["files"]]

    failed = []
    for test in tests:
        code, lines, log = simulate(bench["top"], files, args.work / test, [f"+test={test}"], args.timeout)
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
