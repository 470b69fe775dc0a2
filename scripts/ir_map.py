#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_drops(path, supply):
    # (instance, x, y, drop in mV) for every pin of the net
    drops = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: unread row {row}")
            drops.append((row[0], float(row[3]), float(row[4]), abs(supply - float(row[5])) * 1000))
    if not drops:
        raise ValueError(f"{path}: no pins")
    return drops


def tile_map(drops, window, tile):
    x0, x1, y0, y1 = window
    columns = int((x1 - x0) // tile) + 1
    rows = int((y1 - y0) // tile) + 1
    worst = {}
    for _, x, y, drop in drops:
        if x0 <= x < x1 and y0 <= y < y1:
            key = (int((x - x0) // tile), int((y - y0) // tile))
            worst[key] = max(worst.get(key, 0.0), drop)
    lines = ["  y \\ x " + "".join(f"{x0 + column * tile:6.0f}" for column in range(columns))]
    for row in reversed(range(rows)):
        cells = "".join(f"{worst[(column, row)]:6.1f}" if (column, row) in worst else "     ."
                        for column in range(columns))
        lines.append(f"{y0 + row * tile:7.0f} {cells}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage", help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="the net's ideal voltage, 0 for ground")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "X1", "Y0", "Y1"))
    parser.add_argument("--tile", type=float, default=5.0, help="tile side in um")
    parser.add_argument("--top", type=int, default=10, help="instances to list")
    args = parser.parse_args()

    drops = read_drops(args.voltage, args.supply)
    worst = {}
    for instance, x, y, drop in drops:
        if drop > worst.get(instance, (0.0,))[0]:
            worst[instance] = (drop, x, y)
    print(f"IR {args.voltage}: {len(drops)} pins, worst {max(drop for *_, drop in drops):.2f} mV")
    for instance, (drop, x, y) in sorted(worst.items(), key=lambda item: -item[1][0])[:args.top]:
        print(f"IR {drop:7.2f} mV {instance} ({x:.3f}, {y:.3f})")
    if args.window:
        print(f"IR worst drop in mV per {args.tile:g} um tile, by lower-left corner")
        print("\n".join(tile_map(drops, args.window, args.tile)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, StopIteration) as error:
        print(f"IR FAIL {error}")
        sys.exit(1)
