#!/usr/bin/env python3
"""usage: tests/cases/clock_hold_lowered.py TIMING_DIR OUT_DIR

Copies the slack tables and sets the hold slack of one endpoint of the changed clock nets' sinks to 0.040 ns in the
changed database's hold table of the 155.52 MHz grade, under the routing ECO's hold margin but above zero, so that
checks/metal_slack.py must fail on it."""
import shutil
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
if out.exists():
    shutil.rmtree(out)
shutil.copytree(source, out, ignore=shutil.ignore_patterns("*.spef", "*.log"))
clocked = set((out / "changed_fast_155.clock").read_text().split())
table = out / "changed_fast_155.tsv"
lines = table.read_text().splitlines()
for index, line in enumerate(lines):
    mode, endpoint, slack = line.split("\t")
    if endpoint in clocked:
        lines[index] = f"{mode}\t{endpoint}\t0.0400"
        print(f"clock_hold_lowered: {endpoint} ({mode}) hold set from {slack} to 0.0400 ns")
        break
else:
    sys.exit(f"clock_hold_lowered: {table} times no endpoint of the changed clock nets' sinks")
table.write_text("\n".join(lines) + "\n")
