#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_LAYERS = ("M8", "M9")


def read_straps(path):
    die, straps = None, []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            else:
                straps.append((fields[0], fields[1], *map(float, fields[2:6])))
    if die is None:
        raise ValueError("no die size")
    return die, straps


def full_span(straps, layer, die):
    """Gives the strap's axis (x for vertical straps) once every strap crosses the die."""
    boxes = [strap[2:] for strap in straps if strap[1] == layer]
    if not boxes:
        raise ValueError(f"no supply strap on {layer}")
    if all(box[1] <= 0 and box[3] >= die[1] for box in boxes):
        return "x", sorted((box[0], box[2]) for box in boxes)
    if all(box[0] <= 0 and box[2] >= die[0] for box in boxes):
        return "y", sorted((box[1], box[3]) for box in boxes)
    raise ValueError(f"a supply strap on {layer} ends inside the die")


def gaps(spans, length):
    edges, start = [], 0.0
    for low, high in spans:
        if low > start:
            edges.append((start, low))
        start = max(start, high)
    if start < length:
        edges.append((start, length))
    return edges


def rect(values):
    return "RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in values) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract written by the router")
    parser.add_argument("straps", help="supply straps listed by flow/handoff_abstract.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()
    try:
        die, straps = read_straps(args.straps)
        with open(args.lef) as file:
            text = file.read()
        axes = {layer: full_span(straps, layer, die) for layer in SUPPLY_LAYERS}
    except (OSError, ValueError, IndexError) as error:
        print(f"abstract: {error}")
        return 1

    # HEADER
    lines = text.splitlines()
    if lines[0].startswith("#"):
        lines = lines[1:]
    text = "\n".join([f"# {args.header}"] + lines) + "\n"

    # SUPPLY PINS
    for net in ("VDD", "VSS"):
        pattern = re.compile(rf"(  PIN {net}\n(?:    (?:DIRECTION|USE).*\n)*)    PORT\n.*?    END\n(  END {net}\n)", re.S)
        body = ["    PORT"]
        for layer in reversed(SUPPLY_LAYERS):
            body.append(f"      LAYER {layer} ;")
            body.extend(f"        {rect(strap[2:])}" for strap in sorted(straps) if strap[:2] == (net, layer))
        body.append("    END")
        text, count = pattern.subn(lambda match: match.group(1) + "\n".join(body) + "\n" + match.group(2), text)
        if count != 1:
            print(f"abstract: {count} pins named {net}")
            return 1

    # BLOCKAGE BESIDE THE STRAPS
    for layer, (axis, spans) in axes.items():
        pattern = re.compile(rf"^(    LAYER {layer} ;\n)(?:     RECT .*\n)+", re.M)
        if axis == "x":
            boxes = [(low, 0, high, die[1]) for low, high in gaps(spans, die[0])]
        else:
            boxes = [(0, low, die[0], high) for low, high in gaps(spans, die[1])]
        text, count = pattern.subn(lambda match: match.group(1) + "".join(f"     {rect(box)}\n" for box in boxes), text)
        if count != 1:
            print(f"abstract: {count} blockages on {layer}")
            return 1

    with open(args.out, "w") as file:
        file.write(text)
    counts = {layer: sum(1 for strap in straps if strap[1] == layer) for layer in SUPPLY_LAYERS}
    print(f"abstract: supply pins on {counts['M8']} M8 and {counts['M9']} M9 straps, blockage opened over them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
