#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The .lyt names its LEF relative to the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with only a warning. Every LEF is given here
    # with its full path instead.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.paths_relative_to_cwd = True
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", action="append", default=[], metavar="REGEX",
                        help="masters allowed to stay empty, each matched whole")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            print(f"gds merge: missing input {path}")
            return 1

    start = time.time()
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds merge: the DEF has no cell {args.top}")
        return 1

    # MASTERS
    # The DEF reader fills each master with its LEF abstract. Those are
    # emptied, so that only the cells' own layouts fill them.
    macros = lef_macros(args.lef)
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()
            masters.add(cell.name)

    # CELL LAYOUTS
    for path in args.gds:
        layout.read(path)

    # TOP ONLY
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)
    del layout

    # CHECKS
    black_box = [re.compile(pattern) for pattern in args.black_box]
    missing, empty, vias = [], [], 0
    placed = {}
    for instance in merged_top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        # A master that no LEF defines also comes out empty, and counts as
        # missing.
        if cell.is_empty() or cell.bbox().empty():
            if any(pattern.fullmatch(cell.name) for pattern in black_box):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
        elif cell.name not in masters:
            vias += placed.get(cell.name, 0)
    masters_used = [name for name in placed if name in masters]

    lines = [
        f"def {args.def_file}",
        f"top_cell {merged_top.name}",
        f"cells {merged.cells()}",
        f"masters {len(masters_used)}",
        f"instances {sum(placed[name] for name in masters_used)}",
        f"via_instances {vias}",
        f"black_boxes {len(empty)}",
    ]
    lines += [f"black_box {name} {placed.get(name, 0)}" for name in sorted(empty)]
    lines += [f"missing {name} {placed.get(name, 0)}" for name in sorted(missing)]
    status = 0
    if missing:
        lines.append(f"error: {len(missing)} masters have no layout in the GDS files given")
        status = 1
    if vias == 0:
        lines.append("error: the DEF gave no vias, so its LEF was not found")
        status = 1
    if status == 0:
        temporary = args.out + ".partial"
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        merged.write(temporary, options)
        os.replace(temporary, args.out)
        lines.append(f"written {args.out} in {time.time() - start:.0f} s")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
