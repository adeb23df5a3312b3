#!/usr/bin/env python3
"""usage: tests/cases/slack_shifted.py TIMING_DIR OUT_DIR

Copies the slack tables and lowers one endpoint outside the changed cones, the changed clock nets' sinks and the
coupling-changed endpoints by 10 ps in the changed database's setup table of the 155.52 MHz grade, so
checks/metal_slack.py must fail on it."""
import shutil
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
if out.exists():
    shutil.rmtree(out)
shutil.copytree(source, out, ignore=shutil.ignore_patterns("*.spef", "*.log"))
cone = set()
for kind in ("cone", "clock", "coupled"):
    cone |= set((out / f"changed_slow_155.{kind}").read_text().split())
table = out / "changed_slow_155.tsv"
lines = table.read_text().splitlines()
for index, line in enumerate(lines):
    mode, endpoint, slack = line.split("\t")
    if endpoint not in cone:
        lines[index] = f"{mode}\t{endpoint}\t{float(slack) - 0.010:.4f}"
        print(f"slack_shifted: {endpoint} ({mode}) lowered from {slack} to {float(slack) - 0.010:.4f} ns")
        break
else:
    sys.exit(f"slack_shifted: {table} times no endpoint outside every changed set")
table.write_text("\n".join(lines) + "\n")
