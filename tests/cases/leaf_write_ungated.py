#!/usr/bin/env python3
"""usage: tests/cases/leaf_write_ungated.py OUT_DIR [--rtl DIR]"""
import argparse
import shutil
import sys
from pathlib import Path

# the leaf tables' write pin no longer waits for the edge reset, so a request that mgmt took mixed at the edge at
# which rst_n fell reaches a table two edges later
FILE = "repl.sv"
GATED = "  assign table_write = sram_write && edge_rst_n;\n"
UNGATED = "  assign table_write = sram_write;\n"

parser = argparse.ArgumentParser()
parser.add_argument("out", type=Path)
parser.add_argument("--rtl", type=Path, default=Path(__file__).resolve().parents[2] / "rtl")
args = parser.parse_args()

shutil.rmtree(args.out, ignore_errors=True)
shutil.copytree(args.rtl, args.out)
text = (args.out / FILE).read_text()
if text.count(GATED) != 1:
    sys.exit(f"{args.rtl / FILE} has no single write pin gated by edge_rst_n, so there is nothing to undo")
(args.out / FILE).write_text(text.replace(GATED, UNGATED))
print(f"took edge_rst_n off the leaf tables' write pin in {args.out / FILE}")
