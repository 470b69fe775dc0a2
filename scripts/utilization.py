#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef_sizes, read_make_settings  # noqa: E402

# Fill and decap cells are left out, as the sign-off placement figures do.
UNCOUNTED = ("FILLER", "DECAP")


def core_of_rows(text, units, site_height):
    # Each row is one site high and DO N BY 1, as OpenROAD writes them.
    rows = re.findall(r"\nROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+", text)
    if not rows:
        raise ValueError("no ROW statements of one site's height")
    boxes = [(int(x) / units, int(y) / units, (int(x) + int(across) * int(step)) / units, int(y) / units + site_height)
             for x, y, across, step in rows]
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def measure(path, sizes, site_height):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = core_of_rows(text, units, site_height)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        raise ValueError(f"{len(unknown)} masters without a LEF size, such as {unknown[0]}")
    area = {"macros": 0.0, "taps": 0.0, "cells": 0.0, "uncounted": 0.0}
    for master in masters:
        width, height = sizes[master]
        if master.startswith("fakeram"):
            area["macros"] += width * height
        elif master.startswith("TAPCELL"):
            area["taps"] += width * height
        elif master.startswith(UNCOUNTED):
            area["uncounted"] += width * height
        else:
            area["cells"] += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = 100.0 * (area["macros"] + area["taps"] + area["cells"]) / core_area
    return share, core, core_area, area, sum(1 for m in masters if m.startswith("fakeram"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final", help="final DEF")
    parser.add_argument("--placed", help="placed DEF, reported beside the final one")
    parser.add_argument("--config", required=True, help="flow/config.mk, for CORE_UTILIZATION and UTILIZATION_GROWTH")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--macros", type=int, default=26)
    args = parser.parse_args()

    settings = read_make_settings(args.config)
    start = float(settings["CORE_UTILIZATION"])
    bound = start + float(settings["UTILIZATION_GROWTH"])
    sizes = read_lef_sizes(args.lef)
    site_height = None
    for path in args.lef:
        match = re.search(r"\nSITE\s+asap7sc7p5t\b.*?\n\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)", Path(path).read_text(), re.S)
        if match:
            site_height = float(match.group(1))
    if site_height is None:
        raise ValueError("no asap7sc7p5t site in the LEF files")

    failures = []
    print(f"{'layout':<8} {'core um2':>9} {'cells um2':>10} {'taps um2':>9} {'macros um2':>11} {'share':>7}")
    results = {}
    for name, path in (("placed", args.placed), ("final", args.final)):
        if path is None:
            continue
        share, core, core_area, area, macros = measure(path, sizes, site_height)
        results[name] = share
        print(f"{name:<8} {core_area:>9.0f} {area['cells']:>10.0f} {area['taps']:>9.0f} {area['macros']:>11.0f} "
              f"{share:>6.1f}%  core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}, "
              f"{area['uncounted']:.0f} um2 of fill and decap left out")
        if macros != args.macros:
            failures.append(f"{name}: {macros} macros, not {args.macros}")
    final = results["final"]
    if final > bound:
        failures.append(f"final utilization {final:.1f}% is over the bound {bound:.0f}%")
    if final < start - 1.0:
        failures.append(f"final utilization {final:.1f}% is under the start {start:.0f}%")
    for failure in failures:
        print(f"UTILIZATION FAIL {failure}")
    grown = f", {final - results['placed']:+.1f} points since placement" if "placed" in results else ""
    print(f"UTILIZATION {'FAIL' if failures else 'PASS'}: start {start:.0f}%, final {final:.1f}%{grown}, "
          f"bound {bound:.0f}% (CORE_UTILIZATION + UTILIZATION_GROWTH)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"UTILIZATION FAIL {error}")
        sys.exit(1)
