#!/usr/bin/env python3
"""usage: checks/scan_shift.py NETLIST STITCH_REPORT [--work DIR] [--timeout SECONDS]"""
import argparse
import re
from pathlib import Path

from common import KIT_MODELS, ROOT, Failure, main, need, simulate

CHAINS = 4
ROW = re.compile(r"(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(yes|no)\s+\S+ \.\. \S+")
OTHER = [
    re.compile(r"chain\s+ingress\s+core\s+egress\s+latches\s+flops\s+wire_um\s+inverted\s+first and last"),
    re.compile(r"flops on chains: \d+, lockup latches: \d+, flops left off: 0"),
    re.compile(r"scan_en pad drives \d+ pins after buffering"),
]
RESULT = re.compile(r"chain (\d) returns \d+ bits after (\d+) cycles|chain (\d) FAILS: .*|SCAN SHIFT (PASS|FAIL)")


# flops of each chain, and whether it inverts; a lockup latch adds no cycle
def chain_lengths(report):
    chains = {}
    for number, line in enumerate(need(report).read_text().splitlines(), 1):
        line = line.strip()
        row = ROW.fullmatch(line)
        if row and int(row[1]) in chains:
            raise Failure(f"{report}:{number}: chain {row[1]} is listed twice")
        if row:
            chains[int(row[1])] = (int(row[6]), row[8] == "yes")
        elif line and not any(pattern.fullmatch(line) for pattern in OTHER):
            raise Failure(f"{report}:{number}: line not understood: {line}")
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{report} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("stitch_report")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    chains = chain_lengths(args.stitch_report)
    plusargs = [f"+chain{chain}={length}" for chain, (length, _) in chains.items()]
    plusargs += [f"+invert{chain}" for chain, (_, inverted) in chains.items() if inverted]
    files = KIT_MODELS + [ROOT / "checks/bondpad_70x70.v", need(args.netlist), ROOT / "checks/scan_shift_tb.sv"]
    code, lines, log = simulate("scan_shift_tb", files, args.work, plusargs, args.timeout)

    results = [line for line in lines if RESULT.fullmatch(line)]
    for line in results:
        print(line)
    passed = [int(match[1]) for match in map(RESULT.fullmatch, results) if match[1]]
    if code != 0:
        raise Failure(f"the simulation ended with exit {code}, see {log}")
    if results[-1:] != ["SCAN SHIFT PASS"] or sorted(passed) != list(range(CHAINS)):
        raise Failure(f"not every chain returned its pattern, see {log}")
    print(f"scan_shift: PASS, {CHAINS} chains of {', '.join(str(length) for length, _ in chains.values())} flops")


if __name__ == "__main__":
    main("scan_shift", check)
