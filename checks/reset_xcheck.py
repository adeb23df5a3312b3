#!/usr/bin/env python3
"""usage: checks/reset_xcheck.py [--rtl DIR] [--work DIR] [--timeout SECONDS]"""
import argparse
import re
from pathlib import Path

from common import KIT_MODELS, ROOT, Failure, main, simulate

RESULT = re.compile(r"rst_n low for .*|.* unknown at \d+ looks, first at .*|ing_ready never rose .*"
                    r"|RESET XCHECK (PASS|FAIL)")


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/reset_xcheck")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    sources = sorted(args.rtl.glob("*.sv"))
    if not sources:
        raise Failure(f"no RTL in {args.rtl}")
    files = KIT_MODELS + sources + [ROOT / "checks/reset_xcheck_tb.sv"]
    code, lines, log = simulate("reset_xcheck_tb", files, args.work, [], args.timeout)

    results = [line for line in lines if RESULT.fullmatch(line)]
    for line in results:
        print(line)
    if code != 0:
        raise Failure(f"the simulation ended with exit {code}, see {log}")
    if results[-1:] != ["RESET XCHECK PASS"]:
        raise Failure(f"a control output is unknown after the reset, see {log}")
    print(f"reset_xcheck: PASS on {len(sources)} files of {args.rtl}")


if __name__ == "__main__":
    main("reset_xcheck", check)
