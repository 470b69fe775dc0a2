#!/usr/bin/env python3
"""Compare the arcs of two timing views of the block, pin group by pin group."""

import argparse
import re
import sys
from collections import defaultdict
from fnmatch import fnmatch
from pathlib import Path

PIN = re.compile(r'^    pin\("([^"]+)"\) \{', re.M)
TIMING_TYPE = re.compile(r"timing_type : (\w+);")
TABLE = re.compile(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*values\(([^;]*)\);", re.S)

PAYLOAD = ("core*_req_va[[]*", "core*_req_lpid[[]*", "core*_req_psize[[]*", "core*_req_id[[]*")
GROUPS = {
    "payload inputs, hold": (PAYLOAD, "hold_rising", "input"),
    "payload inputs, setup": (PAYLOAD, "setup_rising", "input"),
    "req_valid, hold": (("core*_req_valid",), "hold_rising", "input"),
    "req_valid, setup": (("core*_req_valid",), "setup_rising", "input"),
    "rsp_ready, hold": (("core*_rsp_ready",), "hold_rising", "input"),
    "req_ready, clock to output": (("core*_req_ready",), "rising_edge", "output"),
    "rsp_valid, clock to output": (("core*_rsp_valid",), "rising_edge", "output"),
}

# Every other interface, a row for each kind of arc that its pins have
FAMILIES = {
    "AXI": ("axi_*",),
    "invalidation": ("inv_*",),
    "APB": ("apb_*",),
    "scan": ("scan_*",),
    "JTAG": ("tdi", "tms", "tdo", "trst_n"),
    "resets": ("rst_n", "presetn"),
}
KIND_NAMES = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output",
              "recovery_rising": "recovery", "removal_rising": "removal", "combinational": "combinational"}


def family_groups(pins):
    groups = {}
    for family, patterns in FAMILIES.items():
        kinds = set()
        for name, (direction, arcs) in pins.items():
            if any(fnmatch(name, pattern) for pattern in patterns):
                kinds.update((direction, kind) for kind, values in arcs.items() if values)
        for direction, kind in sorted(kinds):
            label = f"{family} {direction}s, {KIND_NAMES.get(kind, kind)}"
            groups[label] = (patterns, kind, direction)
    return groups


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


def group_values(before, after, patterns, kind, direction):
    values = []
    values_after = []
    changes = []
    for name, (pin_direction, arcs) in before.items():
        if not any(fnmatch(name, pattern) for pattern in patterns) or pin_direction != direction or not arcs.get(kind):
            continue
        other = after[name][1].get(kind, [])
        if not other:
            sys.exit(f"compare_views: {name} has no {kind} arc in the ECO's view")
        values.extend(arcs[kind])
        values_after.extend(other)
        # Entries pair one to one only where both views have the same arcs;
        # otherwise the pin's least and greatest entries are compared.
        if len(other) == len(arcs[kind]):
            changes.extend(new - old for old, new in zip(arcs[kind], other))
        else:
            changes.extend([min(other) - min(arcs[kind]), max(other) - max(arcs[kind])])
    return values, values_after, changes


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
    print(f"{'arcs at ' + args.corner:34} {'entries':>7} {'release min..max ps':>20} {'ECO min..max ps':>20} "
          f"{'entry change ps':>16}")
    for label, (patterns, kind, direction) in {**GROUPS, **family_groups(before)}.items():
        values, values_after, changes = group_values(before, after, patterns, kind, direction)
        if not values:
            sys.exit(f"compare_views: {label}: no arc in the release view")
        print(f"{label:34} {len(values):7} {min(values):9.2f}..{max(values):<9.2f} "
              f"{min(values_after):9.2f}..{max(values_after):<9.2f} {min(changes):+7.2f}..{max(changes):+.2f}")


if __name__ == "__main__":
    main()
