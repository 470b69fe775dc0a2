#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import numpy

# Levels per colour channel in the palette: 6 x 6 x 6 = 216 colours.
LEVELS = 6


def read_ppm(path):
    data = open(path, "rb").read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise ValueError(f"{path} is not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, position + 1)
    return pixels.reshape(height, width, 3)


def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload) & 0xFFFFFFFF)


def write_png(path, indices, palette):
    height, width = indices.shape
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), indices.astype(numpy.uint8)])
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        file.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="picture as binary PPM")
    parser.add_argument("target", help="PNG to write")
    parser.add_argument("--factor", type=int, default=3, help="pixels averaged along each side")
    args = parser.parse_args()
    try:
        pixels = read_ppm(args.source).astype(numpy.float32)
    except (OSError, ValueError) as error:
        print(f"shrink picture: {error}")
        return 1
    factor = args.factor
    height, width = (pixels.shape[0] // factor) * factor, (pixels.shape[1] // factor) * factor
    blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    small = blocks.mean(axis=(1, 3))
    steps = numpy.rint(small / 255.0 * (LEVELS - 1)).astype(numpy.int32)
    indices = steps[..., 0] * LEVELS * LEVELS + steps[..., 1] * LEVELS + steps[..., 2]
    levels = numpy.rint(numpy.arange(LEVELS) * 255.0 / (LEVELS - 1))
    palette = numpy.array([[r, g, b] for r in levels for g in levels for b in levels])
    write_png(args.target, indices, palette)
    return 0


if __name__ == "__main__":
    sys.exit(main())
