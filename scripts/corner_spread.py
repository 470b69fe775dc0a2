#!/usr/bin/env python3
import argparse
import gzip
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_compare import LibertyError, numbers, parse  # noqa: E402

CORNERS = ("SS", "TT", "FF")
EDGES = {"rising_edge", "falling_edge"}
CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
UNITS_PS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
GROUPS = ("clock-to-output", "buffer and inverter", "setup", "hold")


# LIBERTY FILES
def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as file:
            text = file.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise LibertyError(f"{path}: {error}")
    try:
        library = parse(text)
    except LibertyError as error:
        raise LibertyError(f"{path}: {error}")
    unit = library.attributes.get("time_unit", "1ns")
    if unit not in UNITS_PS:
        raise LibertyError(f"{path}: time_unit {unit} is not read")
    cells = [group for group in library.groups if group.kind == "cell"]
    if not cells:
        raise LibertyError(f"{path}: no cell")
    return cells, UNITS_PS[unit]


def table_values(table, scale, where):
    try:
        rows = [numbers(row) for values in table.attributes.get("values", []) for row in values]
    except ValueError as error:
        raise LibertyError(f"{where}: {table.kind}: {error}")
    if not rows or any(not row for row in rows):
        raise LibertyError(f"{where}: {table.kind} has no values")
    return [[value * scale for value in row] for row in rows]


def cell_tables(cell, scale, where):
    """{(group, pin, related pin, timing type, position, table): rows} of the arcs that the spread counts."""
    register = any(group.kind == "ff" for group in cell.groups)
    pins = [member for group in cell.groups
            for member in (group.groups if group.kind == "bus" else [group]) if member.kind == "pin"]
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    single = len(inputs) == 1 and len(outputs) == 1 and not register
    function = outputs[0].attributes.get("function", "").replace(" ", "").strip("()") if single else ""
    buffer = single and function in (inputs[0].name, f"!{inputs[0].name}")
    found = {}
    for pin in pins:
        for position, timing in enumerate(group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if register and kind in EDGES:
                group, names = "clock-to-output", DELAY_TABLES
            elif register and kind in CHECKS:
                group, names = CHECKS[kind], CHECK_TABLES
            elif buffer and kind == "combinational" and pin in outputs:
                group, names = "buffer and inverter", DELAY_TABLES
            else:
                continue
            for table in timing.groups:
                if table.kind in names:
                    key = (group, cell.name, pin.name, related, kind, position, table.kind)
                    found[key] = table_values(table, scale, f"{where} {cell.name}/{pin.name}")
    return found


def corner_tables(paths):
    tables = {}
    for path in paths:
        cells, scale = read_library(path)
        for cell in cells:
            tables.update(cell_tables(cell, scale, path))
    return tables


# SPREAD
def spread(corners, floor_ps):
    """Per group, rows of (key, row, column, SS, TT, FF); entries under floor_ps at TT are left out."""
    typical = corners["TT"]
    for corner in ("SS", "FF"):
        missing = sorted(set(typical) - set(corners[corner]))
        if missing:
            group, cell, pin, related, kind, _, table = missing[0]
            raise LibertyError(f"{len(missing)} TT tables have no {corner} twin, such as {cell} {related}->{pin} {kind} {table}")
    entries = {group: [] for group in GROUPS}
    skipped = {group: 0 for group in GROUPS}
    for key, rows in typical.items():
        group = key[0]
        slow, fast = corners["SS"][key], corners["FF"][key]
        if [len(row) for row in rows] != [len(row) for row in slow] or [len(row) for row in rows] != [len(row) for row in fast]:
            raise LibertyError(f"{key[1]} {key[3]}->{key[2]} {key[6]}: table sizes differ between corners")
        for index, row in enumerate(rows):
            for column, value in enumerate(row):
                values = (slow[index][column], value, fast[index][column])
                # Small and negative entries (fast edges into a light load, or a hold
                # that the clock covers) give ratios that say nothing of the corner.
                if value < floor_ps or min(values) <= 0:
                    skipped[group] += 1
                    continue
                entries[group].append((key, index, column, *values))
    return entries, skipped


def describe(entry):
    (_, cell, pin, related, kind, _, table), index, column, slow, typical, fast = entry
    return (f"{cell} {related}->{pin} {kind} {table} [{index},{column}] "
            f"{slow:.1f} / {typical:.1f} / {fast:.1f} ps")


def summary(label, entries):
    slow = sorted(entry[3] / entry[4] for entry in entries)
    fast = sorted(entry[5] / entry[4] for entry in entries)
    worst_slow = max(entries, key=lambda entry: entry[3] / entry[4])
    worst_fast = min(entries, key=lambda entry: entry[5] / entry[4])
    return [f"{label}: {len(entries)} entries",
            f"  SS/TT  min {slow[0]:.3f}  median {statistics.median(slow):.3f}  max {slow[-1]:.3f}  "
            f"(spread {slow[-1] - slow[0]:.3f}), largest at {describe(worst_slow)}",
            f"  FF/TT  min {fast[0]:.3f}  median {statistics.median(fast):.3f}  max {fast[-1]:.3f}  "
            f"(spread {fast[-1] - fast[0]:.3f}), smallest at {describe(worst_fast)}"]


def main():
    parser = argparse.ArgumentParser(description="Corner spread of the kit's cell delays, SS and FF against TT")
    parser.add_argument("--ss", nargs="+", required=True, metavar="LIB")
    parser.add_argument("--tt", nargs="+", required=True, metavar="LIB")
    parser.add_argument("--ff", nargs="+", required=True, metavar="LIB")
    parser.add_argument("--floor-ps", type=float, default=5.0,
                        help="entries smaller than this at TT give no ratio")
    parser.add_argument("--entries", help="every entry and its ratios, one a line")
    args = parser.parse_args()
    try:
        corners = {corner: corner_tables(getattr(args, corner.lower())) for corner in CORNERS}
        entries, skipped = spread(corners, args.floor_ps)
        empty = [group for group in GROUPS if not entries[group]]
        if empty:
            raise LibertyError(f"no {' or '.join(empty)} arc found in the files given")
    except LibertyError as error:
        print(f"CORNER SPREAD FAIL: {error}")
        return 1

    # REPORT
    lines = []
    for group in GROUPS:
        lines += summary(group, entries[group])
        if skipped[group]:
            lines.append(f"  {skipped[group]} entries under {args.floor_ps:g} ps at TT, or not positive at every corner, left out")
        if group in ("clock-to-output", "buffer and inverter"):
            first = [entry for entry in entries[group] if entry[1] == 0 and entry[2] == 0]
            if first:
                lines += summary(f"{group}, first entry of each table", first)
    for line in lines:
        print(line)
    if args.entries:
        with open(args.entries, "w") as file:
            file.write("group cell related pin type table row column ss_ps tt_ps ff_ps ss_tt ff_tt\n")
            for group in GROUPS:
                for entry in entries[group]:
                    (_, cell, pin, related, kind, _, table), index, column, slow, typical, fast = entry
                    file.write(f"{group.replace(' ', '_')} {cell} {related} {pin} {kind} {table} {index} {column} "
                               f"{slow:.4f} {typical:.4f} {fast:.4f} {slow / typical:.4f} {fast / typical:.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
