#!/usr/bin/env python3
"""Draw the macros, the standard-cell rows' extent and the spare groups of a placed DEF as a PPM."""

import argparse
import re
import sys

import numpy

COLOURS = {"core": (235, 235, 235), "macro": (120, 120, 120), "spare": (200, 30, 30), "apb": (30, 60, 200)}


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=6.0, help="pixels a micron")
    args = parser.parse_args()
    sizes = macro_sizes(args.lef)
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width, height = int(die[2] * args.scale) + 1, int(die[3] * args.scale) + 1
    picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def fill(x0, y0, x1, y1, colour):
        columns = slice(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1))
        rows = slice(max(0, height - 1 - int(y1 * args.scale)), min(height, height - int(y0 * args.scale)))
        picture[rows, columns] = COLOURS[colour]

    fill(2.16, 2.16, die[2] - 2.16, die[3] - 2.16, "core")
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    spares = 0
    for name, master, x, y in re.findall(r"\n\s*- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \)", components):
        x, y = int(x) / units, int(y) / units
        if master.startswith("fakeram"):
            w, h = sizes[master]
            fill(x, y, x + w, y + h, "macro")
        elif name.startswith("spare_"):
            spares += 1
            fill(x - 0.6, y - 0.6, x + 1.2, y + 0.9, "apb" if name.startswith("spare_apb_") else "spare")
    if spares == 0:
        sys.exit(f"spare_picture: no spare cell in {args.def_file}")
    with open(args.out, "wb") as file:
        file.write(f"P6\n{width} {height}\n255\n".encode())
        file.write(picture.tobytes())
    print(f"spare_picture: {spares} spare cells drawn, {width} x {height} pixels")


if __name__ == "__main__":
    main()
