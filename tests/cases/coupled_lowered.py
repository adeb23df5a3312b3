#!/usr/bin/env python3
"""usage: tests/cases/coupled_lowered.py TIMING_DIR OUT_DIR SETUP_MARGIN

Copies the slack tables and lowers one coupling-changed endpoint's setup slack in the changed database's table of the
155.52 MHz grade to 10 ps under the setup margin and at least 10 ps under its release slack, so that
checks/metal_slack.py must fail on it."""
import shutil
import sys
from pathlib import Path

source, out, margin = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3])
if out.exists():
    shutil.rmtree(out)
shutil.copytree(source, out, ignore=shutil.ignore_patterns("*.spef", "*.log"))
changed = set()
for kind in ("cone", "clock"):
    changed |= set((out / f"changed_slow_155.{kind}").read_text().split())
coupled = set((out / "changed_slow_155.coupled").read_text().split()) - changed
release = {}
for line in (out / "release_slow_155.tsv").read_text().splitlines():
    mode, endpoint, slack = line.split("\t")
    release[(mode, endpoint)] = float(slack)
table = out / "changed_slow_155.tsv"
lines = table.read_text().splitlines()
for index, line in enumerate(lines):
    mode, endpoint, slack = line.split("\t")
    if endpoint in coupled and (mode, endpoint) in release:
        lowered = min(margin, release[(mode, endpoint)]) - 0.010
        lines[index] = f"{mode}\t{endpoint}\t{lowered:.4f}"
        print(f"coupled_lowered: {endpoint} ({mode}) lowered from {slack} to {lowered:.4f} ns")
        break
else:
    sys.exit(f"coupled_lowered: {table} times no coupling-changed endpoint")
table.write_text("\n".join(lines) + "\n")
