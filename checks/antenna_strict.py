#!/usr/bin/env python3
"""usage: checks/antenna_strict.py GDS TOP [--work DIR] [--timeout SECONDS]

Runs a stricter copy of the kit's antenna deck on a GDS and fails on any marker. The kit's deck takes a gate as
protected at every metal once a diode of over 0.16 um2 joins its net at any metal, so a net that reaches its driver
only through a higher metal passes with the charge of the lower metals unprotected. The copy counts protection layer by
layer, only where such a diode joins the net as built up to that layer, and applies the rules without a diode (Ant.b,
Ant.d) everywhere else. The sign-off command does not run this deck. The copy is written into the work folder at each
run, from the kit's deck by substitutions, each of which must match exactly once."""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# (what the kit's deck says, what the copy says)
SUBSTITUTIONS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def fail(message):
    print(f"antenna_strict: FAIL: {message}")
    sys.exit(1)


def write_deck(work):
    source = DECKS / "antenna.drc"
    if not source.is_file():
        fail(f"the kit's antenna deck {source} is missing")
    text = source.read_text()
    for old, new in SUBSTITUTIONS:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    lines = text.splitlines(keepends=True)
    script_dir = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir =")]
    if len(script_dir) != 1:
        fail(f"the kit's antenna deck sets script_dir {len(script_dir)} times, not once")
    lines[script_dir[0]] = f"script_dir = '{DECKS}'\n"
    deck = work / "antenna_strict.drc"
    deck.write_text("".join(lines))
    return deck


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("top")
    parser.add_argument("--work", type=Path, default=Path("build/checks/antenna_strict"))
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()

    if not args.gds.is_file() or args.gds.stat().st_size == 0:
        fail(f"{args.gds} is missing or empty")
    args.work.mkdir(parents=True, exist_ok=True)
    deck = write_deck(args.work)
    report = args.work / "antenna_strict.lyrdb"
    log = args.work / "antenna_strict.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}"]
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the deck did not end within {args.timeout} s, see {log}")
    if code != 0:
        fail(f"the deck ended with exit {code}, see {log}")
    if "Executing rule Ant.i" not in log.read_text(errors="replace"):
        fail(f"the deck did not reach its last rule, see {log}")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    if root.find("categories") is None or root.find("items") is None:
        fail(f"{report} has no categories or items section")
    markers = Counter((item.findtext("category") or "").strip("'") for item in root.find("items"))
    for rule, count in sorted(markers.items()):
        print(f"{rule}: {count} markers")
    total = sum(markers.values())
    if total:
        fail(f"{total} antenna markers in {args.gds}, see {report}")
    print(f"antenna_strict: PASS, no antenna marker in {args.gds}")


if __name__ == "__main__":
    main()
