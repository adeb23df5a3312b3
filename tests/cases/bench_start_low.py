#!/usr/bin/env python3
"""usage: tests/cases/bench_start_low.py OUT_DIR

Writes a copy of the bench whose rst_n starts low with no falling edge, the start-up that left the flops behind the
reset synchronizers unknown at their first clock edge; checks/bench_xstate.py must fail on it."""
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for source in (ROOT / "tb").glob("*.sv"):
    shutil.copy(source, out / source.name)
bench = out / "sungari_tb.sv"
text = bench.read_text()
start = "  logic rst_n = 1;\n  initial #0.5 rst_n = 0;\n"
if text.count(start) != 1:
    sys.exit(f"bench_start_low: the reset start-up of {bench} is not where this case expects it")
bench.write_text(text.replace(start, "  logic rst_n = 0;\n"))
print(f"bench_start_low: {bench} starts with rst_n low")
