#!/usr/bin/env python3
import argparse
import re
import sys

# The flavor is the suffix of an ASAP7 cell name: R, L or SL.
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_of_def(text):
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"-\s+\S+\s+(\S+)", section.group(1))


def masters_of_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="placed DEF or gate-level Verilog")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    text = open(args.netlist).read()
    masters = masters_of_def(text) if args.netlist.endswith(".def") else masters_of_verilog(text)
    counts = {"R": 0, "L": 0, "SL": 0}
    logic = sum(1 for master in masters if not master.startswith(("BUF", "TIE") + PHYSICAL))
    print(f"cells {len(masters)}, logic cells {logic} (buffers, ties and physical cells aside)")
    for master in masters:
        match = CELL.search(master)
        if match and not master.startswith(PHYSICAL):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt share: no ASAP7 cells found in {args.netlist}")
        return 1
    share = 100.0 * counts["SL"] / total
    ok = share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} slvt share: {counts['SL']} of {total} cells, {share:.1f}% "
          f"(RVT {counts['R']}, LVT {counts['L']}), limit {args.limit:.0f}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
