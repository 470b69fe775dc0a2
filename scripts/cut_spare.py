#!/usr/bin/env python3
"""Copy a netlist and a placed DEF with one spare flop changed as a later ECO
might leave it, for the scan checks to fail on: either its scan input moved
off its tie net (--cut, the default), or its QN made to drive a spare gate's
input in place of that input's tie net (--use INSTANCE/PIN), with D, SI and SE
left tied."""

import argparse
import re
import sys
from pathlib import Path

CUT_NET = "spare_cut_si"
USE_NET = "spare_used_qn"


def instance_body(text, instance):
    match = re.search(rf"\n (\w+) {re.escape(instance)} \((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"cut_spare: no instance {instance} in the netlist")
    return match


def add_wire(text, net):
    first_wire = text.index("\n wire ") + 1
    return text[:first_wire] + f" wire {net};\n" + text[first_wire:]


def cut_netlist(text, flop):
    match = instance_body(text, flop)
    body, count = re.subn(r"\.SI\((\w+)\)", f".SI({CUT_NET})", match.group(2))
    if count != 1:
        sys.exit(f"cut_spare: {flop} has {count} SI pins")
    text = text[:match.start(2)] + body + text[match.end(2):]
    return add_wire(text, CUT_NET)


def use_netlist(text, flop, load, pin):
    match = instance_body(text, flop)
    if ".QN(" in match.group(2):
        sys.exit(f"cut_spare: {flop} already has QN connected")
    text = text[:match.end(2)] + f",\n    .QN({USE_NET})" + text[match.end(2):]
    match = instance_body(text, load)
    body, count = re.subn(rf"\.{pin}\((\w+)\)", f".{pin}({USE_NET})", match.group(2))
    if count != 1:
        sys.exit(f"cut_spare: {load} has {count} {pin} pins")
    text = text[:match.start(2)] + body + text[match.end(2):]
    return add_wire(text, USE_NET)


def add_def_net(text, net, terminals):
    count = int(re.search(r"\nNETS (\d+) ;", text).group(1))
    text = text.replace(f"\nNETS {count} ;", f"\nNETS {count + 1} ;", 1)
    return text.replace("\nEND NETS", f"\n    - {net} {' '.join(terminals)} + USE SIGNAL ;\nEND NETS", 1)


def move_def_pin(text, pin):
    if text.count(pin) != 1:
        sys.exit(f"cut_spare: {pin} appears {text.count(pin)} times in the DEF")
    return text.replace(" " + pin, "", 1)


def cut_def(text, flop):
    pin = f"( {flop} SI )"
    return add_def_net(move_def_pin(text, pin), CUT_NET, [pin])


def use_def(text, flop, load, pin):
    output = f"( {flop} QN )"
    if output in text:
        sys.exit(f"cut_spare: {output} is already on a net in the DEF")
    terminal = f"( {load} {pin} )"
    return add_def_net(move_def_pin(text, terminal), USE_NET, [output, terminal])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--flop", required=True)
    parser.add_argument("--use", metavar="INSTANCE/PIN", help="make QN drive this input instead of cutting SI")
    parser.add_argument("--out-netlist", type=Path, required=True)
    parser.add_argument("--out-def", type=Path, required=True)
    args = parser.parse_args()
    netlist, layout = args.netlist.read_text(), args.def_file.read_text()
    if args.use:
        load, _, pin = args.use.rpartition("/")
        if not load or not pin:
            sys.exit(f"cut_spare: --use wants INSTANCE/PIN, not {args.use}")
        args.out_netlist.write_text(use_netlist(netlist, args.flop, load, pin))
        args.out_def.write_text(use_def(layout, args.flop, load, pin))
        print(f"USE {args.flop} QN drives {load}/{pin} on {USE_NET}; D, SI and SE stay tied")
    else:
        args.out_netlist.write_text(cut_netlist(netlist, args.flop))
        args.out_def.write_text(cut_def(layout, args.flop))
        print(f"CUT {args.flop} SI moved to {CUT_NET}")


if __name__ == "__main__":
    main()
