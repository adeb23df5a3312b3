#!/usr/bin/env python3
"""Copy a unit's RTL for a formal run: drop its concurrent assertions on its surroundings, which the free inputs of a
unit alone would break, and put the properties of a proof before its last endmodule."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("properties")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        text = open(args.rtl).read()
        properties = open(args.properties).read()
    except OSError as error:
        sys.exit(f"formal_copy: {error}")

    text, dropped = re.subn(r"^[ \t]*assert property\b[^;]*;[ \t]*\n", "", text, flags=re.M | re.S)
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"formal_copy: no endmodule in {args.rtl}")
    text = text[:end] + "\n`ifdef FORMAL\n" + properties + "`endif\n" + text[end:]
    with open(args.out, "w") as file:
        file.write(text)
    print(f"formal_copy: {args.out}, {dropped} assertions dropped")


if __name__ == "__main__":
    main()
