#!/usr/bin/env python3
"""Copy a netlist and a placed DEF with one spare flop's scan input moved off its tie net."""

import argparse
import re
import sys
from pathlib import Path

CUT_NET = "spare_cut_si"


def cut_netlist(text, flop):
    match = re.search(rf"\n (\w+) {re.escape(flop)} \((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"cut_spare: no instance {flop} in the netlist")
    body, count = re.subn(r"\.SI\((\w+)\)", f".SI({CUT_NET})", match.group(2))
    if count != 1:
        sys.exit(f"cut_spare: {flop} has {count} SI pins")
    text = text[:match.start(2)] + body + text[match.end(2):]
    first_wire = text.index("\n wire ") + 1
    return text[:first_wire] + f" wire {CUT_NET};\n" + text[first_wire:]


def cut_def(text, flop):
    pin = f"( {flop} SI )"
    if text.count(pin) != 1:
        sys.exit(f"cut_spare: {pin} appears {text.count(pin)} times in the DEF")
    text = text.replace(" " + pin, "", 1)
    count = int(re.search(r"\nNETS (\d+) ;", text).group(1))
    text = text.replace(f"\nNETS {count} ;", f"\nNETS {count + 1} ;", 1)
    return text.replace("\nEND NETS", f"\n    - {CUT_NET} {pin} + USE SIGNAL ;\nEND NETS", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--flop", required=True)
    parser.add_argument("--out-netlist", type=Path, required=True)
    parser.add_argument("--out-def", type=Path, required=True)
    args = parser.parse_args()
    args.out_netlist.write_text(cut_netlist(args.netlist.read_text(), args.flop))
    args.out_def.write_text(cut_def(args.def_file.read_text(), args.flop))
    print(f"CUT {args.flop} SI moved to {CUT_NET}")


if __name__ == "__main__":
    main()
