#!/usr/bin/env python3
"""Check the routed layout's reports: router violations, slack, overflow and unrouted nets."""

import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    return path.read_text()


def read_figures(path, keys):
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in keys:
            continue
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    missing = [key for key in keys if key not in figures]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    return figures


# ROUTER VIOLATIONS
def count_violations(path):
    text = read_text(path)
    markers = 0
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("violation type:"):
            markers += 1
        elif line and not line.startswith((" ", "\t")) and not line.startswith(("srcs:", "bbox", "Total")):
            raise CheckError(f"{path}:{number}: unexpected line '{line}'")
    return markers


def check_router_drc(flow_dir):
    failures = []
    reports = [flow_dir / "reports" / name for name in ("5_2_route_drc.rpt", "5_4_eco_drc.rpt", "6_drc.rpt")]
    for path in reports:
        markers = count_violations(path)
        print(f"router_drc {path.name} {markers}")
        if markers:
            failures.append(f"{path.name}: {markers} violations")
    return failures


# SLACK
def check_slack(flow_dir, modes, corners):
    failures = []
    keys = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
    for mode in modes:
        for corner in corners:
            path = flow_dir / "reports" / f"6_timing_{mode}_{corner}.txt"
            figures = read_figures(path, keys)
            print(f"routed_slack {mode} {corner} setup {figures['setup_wns_ps']:.2f} ps "
                  f"(total {figures['setup_tns_ps']:.2f}), hold {figures['hold_wns_ps']:.2f} ps "
                  f"(total {figures['hold_tns_ps']:.2f})")
            for side in ("setup", "hold"):
                if figures[f"{side}_wns_ps"] < 0:
                    failures.append(f"{mode} {corner}: {side} slack {figures[f'{side}_wns_ps']:.2f} ps")
    return failures


# OVERFLOW
# The global router's congestion table ends with a Total row whose last column
# is the overflow; a later incremental route reports what it leaves in
# GRT-9010, or that it stored no congestion markers in GRT-1279. A stage
# whose incremental route leaves no marker at all says so in a line of its
# own. The last of these in each log counts.
NO_MARKERS = re.compile(r"GRT-1279\] This global route stored no congestion markers|^ROUTE CONGESTION none")
TABLE_TOTAL = re.compile(r"^\s*Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")
LEFT_OVER = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


def last_overflow(path):
    overflow = None
    for line in read_text(path).splitlines():
        match = TABLE_TOTAL.match(line)
        if match:
            overflow = int(match.group(1))
        match = LEFT_OVER.search(line)
        if match:
            overflow = int(match.group(2))
        if NO_MARKERS.search(line):
            overflow = 0
    if overflow is None:
        raise CheckError(f"{path}: no congestion table or overflow message")
    return overflow


def check_overflow(flow_dir):
    failures = []
    for stage in ("5_1_grt", "5_4_eco"):
        overflow = last_overflow(flow_dir / "logs" / f"{stage}.log")
        print(f"routed_overflow {stage} {overflow}")
        if overflow:
            failures.append(f"{stage}: overflow {overflow} tracks")
    return failures


# UNROUTED NETS
def check_unrouted(flow_dir):
    path = flow_dir / "reports" / "6_final.txt"
    figures = read_figures(path, ["unrouted_nets"])
    print(f"unrouted_nets {figures['unrouted_nets']:.0f}")
    return [f"{figures['unrouted_nets']:.0f} unrouted nets"] if figures["unrouted_nets"] else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["router_drc", "routed_slack", "routed_overflow", "unrouted_nets"])
    parser.add_argument("--flow-dir", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "capture", "mbist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()
    try:
        if args.check == "router_drc":
            failures = check_router_drc(args.flow_dir)
        elif args.check == "routed_slack":
            failures = check_slack(args.flow_dir, args.modes, args.corners)
        elif args.check == "routed_overflow":
            failures = check_overflow(args.flow_dir)
        else:
            failures = check_unrouted(args.flow_dir)
    except CheckError as error:
        print(f"{args.check} cannot run: {error}")
        return 2
    for failure in failures:
        print(f"FAIL {args.check} {failure}")
    if not failures:
        print(f"PASS {args.check}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
