#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
SIDES = {"max": "setup", "min": "hold"}


def read_flow(path):
    # side -> endpoint -> (slack, start, arrival, required, capture latency, crpr) in ns
    table = {"max": {}, "min": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 9 or fields[0] not in table:
            raise ValueError(f"{path}:{number}: unread line {line[:80]!r}")
        side, endpoint, start = fields[:3]
        values = tuple(float(value) for value in fields[3:8])
        if endpoint not in table[side] or values[0] < table[side][endpoint][0]:
            table[side][endpoint] = (values[0], start) + values[1:]
    return table


def read_signoff(path):
    # side -> endpoint -> (slack, start, check) in ns, the worst check of each endpoint
    table = {"max": {}, "min": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in table:
            raise ValueError(f"{path}:{number}: unread slack line {line[:80]!r}")
        side, check, slack, endpoint, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
        if endpoint not in table[side] or slack < table[side][endpoint][0]:
            table[side][endpoint] = (slack, start, check)
    return table


def worst(table):
    return min(table.items(), key=lambda item: item[1][0])


def ps(value):
    return "-" if value is None else f"{value * 1000:+.1f}"


def compare(mode, corner, flow, signoff, window, out):
    problems = []
    out.append(f"{mode} {corner} / {CORNERS[corner]}")
    for side, check in SIDES.items():
        flow_side, signoff_side = flow[side], signoff[side]
        if not flow_side or not signoff_side:
            problems.append(f"{mode} {corner} {check}: no endpoints on one side")
            continue
        flow_end, flow_row = worst(flow_side)
        signoff_end, signoff_row = worst(signoff_side)
        flow_there = signoff_side.get(flow_end, (None,))[0]
        signoff_there = flow_side.get(signoff_end, (None,))[0]
        out.append(f"  {check} flow worst {ps(flow_row[0])} ps at {flow_end} (from {flow_row[1]}), "
                   f"sign-off there {ps(flow_there)}")
        out.append(f"  {check} sign-off worst {ps(signoff_row[0])} ps at {signoff_end} (from {signoff_row[1]}, "
                   f"{signoff_row[2]}), flow there {ps(signoff_there)}")
        common = sorted(set(flow_side) & set(signoff_side))
        differences = [flow_side[name][0] - signoff_side[name][0] for name in common]
        near = [name for name in common if signoff_side[name][0] <= signoff_row[0] + window]
        optimistic = sorted((flow_side[name][0] - signoff_side[name][0], name) for name in near
                            if flow_side[name][0] > signoff_side[name][0])
        out.append(f"  {check} {len(common)} common endpoints ({len(flow_side)} flow, {len(signoff_side)} sign-off), "
                   f"flow minus sign-off mean {ps(sum(differences) / len(differences))} ps, "
                   f"range {ps(min(differences))} to {ps(max(differences))} ps")
        out.append(f"  {check} within {window * 1000:.0f} ps of sign-off's worst: {len(near)} endpoints, "
                   f"{len(optimistic)} where the flow reads more slack")
        for difference, name in optimistic[-5:][::-1]:
            out.append(f"    {ps(difference)} ps at {name}: flow {ps(flow_side[name][0])}, "
                       f"sign-off {ps(signoff_side[name][0])}")
        if flow_row[0] > signoff_row[0]:
            problems.append(f"{mode} {corner} {check}: flow worst {ps(flow_row[0])} ps is above "
                            f"sign-off's {ps(signoff_row[0])} ps")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's endpoint tables, MODE_CORNER.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--window", type=float, default=0.05, help="ns above sign-off's worst slack to list")
    args = parser.parse_args()

    out, problems = [], []
    for mode in args.modes:
        for corner in args.corners:
            if corner not in CORNERS:
                raise ValueError(f"unknown corner {corner}")
            flow_file = Path(args.flow) / f"{mode}_{corner}.tsv"
            signoff_file = Path(args.signoff) / mode / CORNERS[corner] / "sta.tsv"
            for path in (flow_file, signoff_file):
                if not path.exists():
                    raise ValueError(f"no {path}")
            problems += compare(mode, corner, read_flow(flow_file), read_signoff(signoff_file), args.window, out)
    print("\n".join(out))
    for problem in problems:
        print(f"COMPARE FAIL {problem}")
    print(f"COMPARE {'FAIL' if problems else 'PASS'} flow no more optimistic than sign-off at its worst endpoints")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, ZeroDivisionError) as error:
        print(f"COMPARE FAIL {error}")
        sys.exit(1)
