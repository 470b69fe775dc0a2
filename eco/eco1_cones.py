#!/usr/bin/env python3
"""Fan-in cones of the ECO's changed points in the patched netlist, as edits for the routed database."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\(\n((?:    \..*\n)*?)  \);\n", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^  (input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)
LEF_MACRO = re.compile(r"^MACRO (\S+)(.*?)^END \1", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN (\S+)(.*?)^\s*END \1", re.M | re.S)


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        for macro in LEF_MACRO.finditer(Path(path).read_text()):
            names = set()
            for pin in LEF_PIN.finditer(macro.group(2)):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    names.add(pin.group(1))
            outputs[macro.group(1)] = names
    return outputs


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: unescape(net.strip()) for pin, net in PIN.findall(match.group(3)) if net.strip()}
        cells[unescape(match.group(2))] = (match.group(1), pins)
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return cells, ports


def is_leaf_cell(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("--points", required=True, help="changed compare points, one a line")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    cells, ports = read_netlist(args.patched)

    # DRIVERS
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"eco1_cones: no LEF for {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in driver:
                    sys.exit(f"eco1_cones: net {net} has two drivers")
                driver[net] = (name, pin)

    new_registers = [line.split()[0] for line in Path(args.new_registers).read_text().split("\n") if line.strip()]
    points = [line.strip() for line in Path(args.points).read_text().split("\n") if line.strip()]

    # CHANGED POINTS
    joins = []
    for point in points:
        if point.endswith(":data"):
            register = point[: -len(":data")]
            if register not in cells:
                sys.exit(f"eco1_cones: register {register} is not in the patched netlist")
            joins.append(("register", register, cells[register][1]["D"]))
        elif ports.get(point) == "output":
            joins.append(("output", point, point))
        else:
            sys.exit(f"eco1_cones: point {point} is neither a register's data nor an output")
    for register in new_registers:
        joins.append(("new_register", register, cells[register][1]["D"]))

    # CONES
    # A cone stops at registers, clock gates and macros, which stay where they
    # are, and at input ports, which it takes behind their buffers. Ties are
    # copied with the cone, since their names differ between the netlists.
    cone = set()
    leaves = {}
    stack = [net for _, _, net in joins]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "input":
            leaves[net] = ("port", net)
            continue
        if net not in driver:
            sys.exit(f"eco1_cones: net {net} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if name in new_registers:
            continue
        if is_leaf_cell(master):
            leaves[net] = ("pin", name, pin)
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                stack.append(input_net)

    # EDITS
    by_master = defaultdict(int)
    with open(args.out, "w") as out:
        for net, leaf in sorted(leaves.items()):
            out.write(f"leaf {net} {' '.join(leaf)}\n")
        for register in new_registers:
            master, pins = cells[register]
            out.write(f"register {register} {master} {pins['CLK']} {pins['QN']}\n")
        for name in sorted(cone):
            master, pins = cells[name]
            by_master[master] += 1
            out.write(f"cell {name} {master} {' '.join(f'{pin} {net}' for pin, net in sorted(pins.items()))}\n")
        for kind, name, net in joins:
            out.write(f"join {kind} {name} {net}\n")
    print(f"eco1_cones: {len(joins)} points, {len(cone)} cone cells, {len(leaves)} leaves")
    for master, count in sorted(by_master.items()):
        print(f"  {master} {count}")


if __name__ == "__main__":
    main()
