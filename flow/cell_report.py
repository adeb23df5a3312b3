#!/usr/bin/env python3
"""usage: cell_report.py NETLIST.v LIBERTY.lib..."""
import re
import sys
from collections import Counter


def liberty_kinds(path):
    kinds = {}
    text = open(path, errors="replace").read()
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M):
        name = match.group(1)
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        inputs = re.findall(r'pin\s*\(\s*"?\w+"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input', body)
        functions = re.findall(r'\bfunction\s*:\s*"([^"]*)"', body)
        if re.fullmatch(r"sg13g2_IOPad(IO)?V(dd|ss)", name):
            kinds[name] = "supply pads"
        elif "is_pad" in body or name.startswith("sg13g2_IOPad") or "pad_cell" in body:
            kinds[name] = "pads"
        elif "clock_gating_integrated_cell" in body:
            kinds[name] = "clock gates"
        elif re.search(r'\bff\s*\(', body):
            kinds[name] = "flops"
        elif re.search(r'\blatch\s*\(', body):
            kinds[name] = "latches"
        elif "memory" in body or "A_DOUT" in body:
            kinds[name] = "macros"
        elif not inputs and functions and all(f.strip() in ("0", "1", "1'b0", "1'b1") for f in functions):
            kinds[name] = "ties"
        elif len(inputs) == 1 and functions and all(re.fullmatch(r"\(?\s*\w+\s*\)?", f.strip()) for f in functions):
            kinds[name] = "buffers"
        else:
            kinds[name] = "logic"
    return kinds


def masters(path):
    found = Counter()
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            found[match.group(1)] += 1
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    kinds = {}
    for lib in sys.argv[2:]:
        kinds.update(liberty_kinds(lib))
    counts = Counter()
    unknown = Counter()
    for master, count in masters(sys.argv[1]).items():
        kind = kinds.get(master)
        if kind is None:
            unknown[master] += count
        else:
            counts[kind] += count
    if unknown:
        sys.exit(f"cell_report: no Liberty for {', '.join(sorted(unknown))}")
    order = ["flops", "latches", "clock gates", "logic", "buffers", "ties", "pads", "supply pads", "macros"]
    print(f"{'kind':<12} {'cells':>7}")
    for kind in order:
        print(f"{kind:<12} {counts[kind]:>7}")
    counted = sum(counts[kind] for kind in ["flops", "latches", "clock gates", "logic", "pads"])
    print(f"{'counted':<12} {counted:>7}   (buffers, ties, supply pads and macros aside)")
    print(f"{'total':<12} {sum(counts.values()):>7}")


if __name__ == "__main__":
    main()
