#!/usr/bin/env python3
"""Tabulate the leaf nets that gained a spare flop, release 1.1 against ECO 2."""

import argparse
import sys
from pathlib import Path

LAYOUTS = ("release", "spares", "vias")
FIELDS = ("sinks", "spares", "slew_ps", "arrival_ps", "hold_ps", "setup_ps")


def read_report(path):
    nets = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"leaf_summary: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 14 or [words[index] for index in (1, 3, 5, 7, 10, 12)] != list(FIELDS):
            sys.exit(f"leaf_summary: unread line in {path}: {line}")
        nets[words[0]] = {"sinks": int(words[2]), "spares": int(words[4]), "slew": float(words[6]),
                          "early": float(words[8]), "late": float(words[9]), "hold": float(words[11]),
                          "setup": float(words[13])}
    if not nets:
        sys.exit(f"leaf_summary: no net in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()
    print(f"{'corner':8} {'layout':8} {'nets':>4} {'slew max':>9} {'arrival max':>11} {'hold min':>9} "
          f"{'setup min':>9} {'slew change':>14} {'arrival change':>15} {'hold change':>15}")
    for corner in args.corners:
        reports = {layout: read_report(args.folder / f"leaf_{layout}_{corner}.txt") for layout in LAYOUTS}
        names = sorted(reports["release"])
        for layout in LAYOUTS:
            if sorted(reports[layout]) != names:
                sys.exit(f"leaf_summary: {layout} at {corner} has other nets than release")
            nets = reports[layout]
            if any(nets[name]["sinks"] != reports["release"][name]["sinks"] for name in names):
                sys.exit(f"leaf_summary: {layout} at {corner} has other registers on a net")
            line = (f"{corner:8} {layout:8} {len(names):4} {max(nets[n]['slew'] for n in names):9.2f} "
                    f"{max(nets[n]['late'] for n in names):11.2f} {min(nets[n]['hold'] for n in names):9.2f} "
                    f"{min(nets[n]['setup'] for n in names):9.2f}")
            if layout != "release":
                base = reports["release"]
                slew = [nets[n]["slew"] - base[n]["slew"] for n in names]
                late = [nets[n]["late"] - base[n]["late"] for n in names]
                hold = [nets[n]["hold"] - base[n]["hold"] for n in names]
                line += (f" {min(slew):+6.2f}..{max(slew):+6.2f} {min(late):+6.2f}..{max(late):+7.2f} "
                         f"{min(hold):+6.2f}..{max(hold):+7.2f}")
            print(line)


if __name__ == "__main__":
    main()
