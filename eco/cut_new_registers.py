#!/usr/bin/env python3
"""Cut the registers that only the patched netlist has into free inputs.

A register-by-register comparison of the release netlist with the patched one
pairs registers by name. The ECO's new registers have no partner, so every
point that reads them would stay undecided. Each new register is removed from
the patched netlist, and its output net is driven by a new input port, which
the release netlist gets too, unread. Every changed point is then listed,
those that read the new registers included.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\(\n((?:    \..*\n)*?)  \);\n", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("Q", "QN")


def instances(text):
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        yield match, match.group(1), name, dict(PIN.findall(match.group(3)))


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF"))


def add_inputs(text, ports):
    header_end = text.index(");\n", text.index("module "))
    text = text[:header_end] + ", " + ", ".join(ports) + text[header_end:]
    declarations = "".join(f"  input {port};\n" for port in ports)
    first_input = text.index("\n  input ") + 1
    return text[:first_input] + declarations + text[first_input:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("--release-out", required=True)
    parser.add_argument("--patched-out", required=True)
    parser.add_argument("--list", required=True, help="the new registers, one line each")
    args = parser.parse_args()

    release = Path(args.release).read_text()
    patched = Path(args.patched).read_text()
    release_registers = {name for _, cell, name, _ in instances(release) if is_register(cell)}

    cuts = []
    pieces = []
    last = 0
    for match, cell, name, pins in instances(patched):
        if not is_register(cell) or name in release_registers:
            continue
        outputs = [(pin, net) for pin, net in pins.items() if pin in OUTPUT_PINS and net.strip()]
        if len(outputs) != 1:
            sys.exit(f"cut_new_registers: {name} has {len(outputs)} connected outputs, expected one")
        pin, net = outputs[0]
        port = f"eco_cut_{len(cuts)}"
        cuts.append((name, cell, pin, net.strip(), port))
        pieces.append(patched[last:match.start()])
        pieces.append(f"  assign {net.strip()} = {port};\n")
        last = match.end()
    pieces.append(patched[last:])
    if not cuts:
        sys.exit("cut_new_registers: the patched netlist has no new register")

    ports = [cut[4] for cut in cuts]
    Path(args.patched_out).write_text(add_inputs("".join(pieces), ports))
    Path(args.release_out).write_text(add_inputs(release, ports))
    with open(args.list, "w") as out:
        for name, cell, pin, net, port in cuts:
            out.write(f"{name} {cell} {pin} {net} {port}\n")
    print(f"cut_new_registers: {len(cuts)} new registers cut")


if __name__ == "__main__":
    main()
