#!/usr/bin/env python3
"""usage: tests/cases/clock_arrival_held.py TIMING_DIR OUT_DIR

Copies the slack tables and lowers by 6 ps, in the changed database's setup table of the 155.52 MHz grade, the data
input of a register below a coupled clock net whose clock arrival did not move by more than the arrival bound. The
endpoint lies outside every changed set, so checks/metal_slack.py must fail it on the 5 ps bound."""
import shutil
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
if out.exists():
    shutil.rmtree(out)
shutil.copytree(source, out, ignore=shutil.ignore_patterns("*.spef", "*.log"))
changed = set()
for kind in ("cone", "clock", "coupled"):
    changed |= set((out / f"changed_slow_155.{kind}").read_text().split())
held = []
for line in (out / "changed_slow_155.coupled_clock_pins").read_text().splitlines()[1:]:
    pin, kind = line.split("\t")[:2]
    if kind == "held" and pin.endswith("/CLK"):
        held.append(pin[:-len("CLK")] + "D")
table = out / "changed_slow_155.tsv"
lines = table.read_text().splitlines()
index_of = {tuple(line.split("\t")[:2]): index for index, line in enumerate(lines)}
for endpoint in held:
    if endpoint not in changed and ("func", endpoint) in index_of:
        index = index_of[("func", endpoint)]
        slack = float(lines[index].split("\t")[2])
        lines[index] = f"func\t{endpoint}\t{slack - 0.006:.4f}"
        print(f"clock_arrival_held: {endpoint} (func) lowered from {slack:.4f} to {slack - 0.006:.4f} ns")
        break
else:
    sys.exit("clock_arrival_held: no data input of a held register below a coupled clock net lies outside every set")
table.write_text("\n".join(lines) + "\n")
