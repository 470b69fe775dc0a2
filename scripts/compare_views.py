#!/usr/bin/env python3
"""Compare the core-port arcs of two timing views of the block, pin group by pin group."""

import argparse
import re
import sys
from collections import defaultdict
from fnmatch import fnmatch
from pathlib import Path

PIN = re.compile(r'^    pin\("([^"]+)"\) \{', re.M)
TIMING_TYPE = re.compile(r"timing_type : (\w+);")
TABLE = re.compile(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*values\(([^;]*)\);", re.S)

GROUPS = {
    "core inputs, hold": ("core*_req_*", "hold_rising", "input"),
    "core inputs, setup": ("core*_req_*", "setup_rising", "input"),
    "core rsp_ready, hold": ("core*_rsp_ready", "hold_rising", "input"),
    "req_ready, clock to output": ("core*_req_ready", "rising_edge", "output"),
    "rsp_valid, clock to output": ("core*_rsp_valid", "rising_edge", "output"),
}


def read_pins(path):
    text = Path(path).read_text()
    starts = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    if not starts:
        sys.exit(f"compare_views: no pin in {path}")
    pins = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction : (\w+);", body)
        arcs = defaultdict(list)
        for block in body.split("timing() {")[1:]:
            kind = TIMING_TYPE.search(block)
            if not kind:
                continue
            for _, values in TABLE.findall(block):
                numbers = [float(item) for item in re.findall(r"-?\d+(?:\.\d+)?", values)]
                arcs[kind.group(1)].extend(numbers)
        pins[name] = (direction.group(1) if direction else "", arcs)
    return pins


def group_range(pins, pattern, kind, direction):
    values = []
    count = 0
    for name, (pin_direction, arcs) in pins.items():
        if fnmatch(name, pattern) and pin_direction == direction and arcs.get(kind):
            count += 1
            values.extend(arcs[kind])
    return count, (min(values), max(values)) if values else (None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="release view")
    parser.add_argument("after", help="ECO view")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    before = read_pins(args.before)
    after = read_pins(args.after)
    if sorted(before) != sorted(after):
        sys.exit("compare_views: the two views have different pins")
    print(f"{'arcs at ' + args.corner:30} {'pins':>5} {'release min..max ps':>22} {'ECO min..max ps':>22} {'change ps':>18}")
    for label, (pattern, kind, direction) in GROUPS.items():
        count, (low, high) = group_range(before, pattern, kind, direction)
        count_after, (low_after, high_after) = group_range(after, pattern, kind, direction)
        if count == 0 or count != count_after:
            sys.exit(f"compare_views: {label}: {count} pins in the release view, {count_after} in the ECO's")
        print(f"{label:30} {count:5} {low:10.2f}..{high:<10.2f} {low_after:10.2f}..{high_after:<10.2f} "
              f"{low_after - low:+8.2f}..{high_after - high:+.2f}")


if __name__ == "__main__":
    main()
