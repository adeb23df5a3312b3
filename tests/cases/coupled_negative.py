#!/usr/bin/env python3
"""usage: tests/cases/coupled_negative.py TIMING_DIR OUT_DIR

Copies the slack tables and sets one coupling-changed endpoint's setup slack to +0.003 ns in the release table and to
-0.002 ns in the changed table of the 155.52 MHz grade, a move within the 5 ps bound that ends below zero, so that
checks/metal_slack.py must fail on it."""
import shutil
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
if out.exists():
    shutil.rmtree(out)
shutil.copytree(source, out, ignore=shutil.ignore_patterns("*.spef", "*.log"))
changed = set()
for kind in ("cone", "clock"):
    changed |= set((out / f"changed_slow_155.{kind}").read_text().split())
coupled = set((out / "changed_slow_155.coupled").read_text().split()) - changed

release_table = out / "release_slow_155.tsv"
release = release_table.read_text().splitlines()
release_index = {tuple(line.split("\t")[:2]): index for index, line in enumerate(release)}
table = out / "changed_slow_155.tsv"
lines = table.read_text().splitlines()
for index, line in enumerate(lines):
    mode, endpoint, slack = line.split("\t")
    if endpoint in coupled and (mode, endpoint) in release_index:
        release[release_index[(mode, endpoint)]] = f"{mode}\t{endpoint}\t0.0030"
        lines[index] = f"{mode}\t{endpoint}\t-0.0020"
        break
else:
    sys.exit(f"coupled_negative: {table} times no coupling-changed endpoint")
release_table.write_text("\n".join(release) + "\n")
table.write_text("\n".join(lines) + "\n")
print(f"coupled_negative: {endpoint} ({mode}) set to +0.0030 ns in the release and -0.0020 ns in the change")
