#!/usr/bin/env python3
import argparse
import sys

import numpy

CLOCK_COLOUR = (255, 255, 0)


def read_ppm(path):
    with open(path, "rb") as file:
        data = file.read()
    # Header fields are split by whitespace, and exactly one byte of it
    # precedes the pixels, which may themselves start with a space.
    fields, position = [], 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        end = position
        while end < len(data) and not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise ValueError(f"{path} is not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, position + 1)
    return pixels.reshape(height, width, 3)


def write_ppm(path, pixels):
    height, width = pixels.shape[:2]
    with open(path, "wb") as file:
        file.write(b"P6\n%d %d\n255\n" % (width, height))
        file.write(pixels.astype(numpy.uint8).tobytes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="view of cells, macros and the upper grid")
    parser.add_argument("clock", help="view with the clock nets")
    parser.add_argument("no_clock", help="the same view without them")
    parser.add_argument("target", help="PPM to write")
    parser.add_argument("--grow", type=int, default=2, help="pixels added around each clock wire")
    args = parser.parse_args()
    try:
        base, clock, no_clock = (read_ppm(path) for path in (args.base, args.clock, args.no_clock))
    except (OSError, ValueError) as error:
        print(f"picture: {error}")
        return 1
    if not base.shape == clock.shape == no_clock.shape:
        print("picture: the three views differ in size")
        return 1

    # CLOCK WIRES
    # Wires are far thinner than a pixel of the final picture, so each is
    # widened before the picture is sampled down.
    wires = numpy.any(clock != no_clock, axis=2)
    if not wires.any():
        print("picture: no clock wire in the DEF")
        return 1
    grown = wires.copy()
    for step in range(1, args.grow + 1):
        for axis in (0, 1):
            grown |= numpy.roll(wires, step, axis) | numpy.roll(wires, -step, axis)
    picture = base.copy()
    picture[grown] = CLOCK_COLOUR
    write_ppm(args.target, picture)
    print(f"picture: {int(wires.sum())} clock pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
