#!/usr/bin/env python3
"""usage: tests/cases/leaf_clear_async.py OUT_DIR [--rtl DIR]"""
import argparse
import shutil
import sys
from pathlib import Path

# the registers at the leaf tables' pins are cleared by rst_n itself again, so a reset between edges moves the pins
FILE = "repl.sv"
SYNC = "  always_ff @(posedge clk) begin\n    if (!sync_rst_n) begin\n"
ASYNC = "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n"

parser = argparse.ArgumentParser()
parser.add_argument("out", type=Path)
parser.add_argument("--rtl", type=Path, default=Path(__file__).resolve().parents[2] / "rtl")
args = parser.parse_args()

shutil.rmtree(args.out, ignore_errors=True)
shutil.copytree(args.rtl, args.out)
text = (args.out / FILE).read_text()
count = text.count(SYNC)
if count == 0:
    sys.exit(f"{args.rtl / FILE} has no register block cleared by sync_rst_n, so there is nothing to turn back")
(args.out / FILE).write_text(text.replace(SYNC, ASYNC))
print(f"turned {count} clears by sync_rst_n in {args.out / FILE} back into clears by rst_n")
