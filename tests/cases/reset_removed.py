#!/usr/bin/env python3
"""usage: tests/cases/reset_removed.py OUT_DIR"""
import shutil
import sys
from pathlib import Path

# the connection table's walk-done flag loses its reset, so ing_ready can never leave x
FILE = "conn_table.sv"
LINE = "      reset_done <= 1'b0;\n"

rtl = Path(__file__).resolve().parents[2] / "rtl"
out = Path(sys.argv[1])
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(rtl, out)
text = (out / FILE).read_text()
if text.count(LINE) != 1:
    sys.exit(f"{FILE} holds the reset line {LINE.strip()!r} {text.count(LINE)} times, not once")
(out / FILE).write_text(text.replace(LINE, ""))
print(f"removed {LINE.strip()!r} from {out / FILE}")
