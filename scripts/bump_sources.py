#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_make_settings  # noqa: E402

GENERATOR = "scripts/bump_sources.py"
LAYER = "M9"
CROSS_LAYER = "M8"


def read_outline(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\nROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s", text)]
    if not rows:
        raise ValueError("no ROW statements")
    core_origin = (min(x for x, _ in rows), min(y for _, y in rows))
    return units, die, core_origin


def read_straps(text, units):
    # Straps of each supply net by layer: (centre, low end, high end, width)
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        raise ValueError("no SPECIALNETS section")
    straps = {}
    for entry in re.split(r"\n\s*-\s+", section.group(1)):
        name = entry.split()[0] if entry.split() else None
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2, width = (int(value) / units for value in (x1, y1, x2, y2, width))
            if x1 == x2:
                straps.setdefault((name, layer), []).append(("x", x1, min(y1, y2), max(y1, y2), width))
            elif y1 == y2:
                straps.setdefault((name, layer), []).append(("y", y1, min(x1, x2), max(x1, x2), width))
    return straps


def on_strap(straps, net, layer, x, y):
    for axis, centre, low, high, width in straps.get((net, layer), []):
        across, along = (x, y) if axis == "x" else (y, x)
        if abs(across - centre) <= width / 2 + 1e-6 and low - 1e-6 <= along <= high + 1e-6:
            return True
    return False


def strap_centres(origin, limit, offset, pitch, shift):
    centres = []
    position = origin + offset + shift
    while position <= limit:
        centres.append(round(position, 3))
        position += pitch
    return centres


def pad_straps(straps, net, x, pad):
    # Centres of the net's M9 straps whose centre line passes under the pad
    return sorted({round(centre, 3) for axis, centre, low, high, width in straps.get((net, LAYER), [])
                   if axis == "x" and abs(centre - x) < pad / 2})


def generate(settings, text, pad, step):
    units, die, core_origin = read_outline(text)
    straps = read_straps(text, units)
    pitch = float(settings["BUMP_PITCH"])
    shift = float(settings["BUMP_OFFSET"])
    offset = float(settings["BUMP_STRAP_OFFSET"])
    # VSS bumps sit BUMP_STRAP_OFFSET from the core origin, VDD bumps
    # BUMP_OFFSET further on in x and in y.
    shifts = {"VSS": 0.0, "VDD": shift}
    points = {}
    for net, net_shift in shifts.items():
        columns = strap_centres(core_origin[0], die[2], offset, pitch, net_shift)
        rows = strap_centres(core_origin[1], die[3], offset, pitch, net_shift)
        bumps = [(x, y) for x in columns for y in rows]
        net_points = []
        for x, y in bumps:
            count = int(round(pad / step))
            for column in pad_straps(straps, net, x, pad) or [x]:
                for index in range(count + 1):
                    along = round(y - pad / 2 + index * step, 3)
                    if die[1] <= along <= die[3]:
                        net_points.append((column, along))
        points[net] = (bumps, net_points)
    return die, points


def check_points(text, points):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    straps = read_straps(text, units)
    problems = []
    for net, (bumps, net_points) in points.items():
        if not straps.get((net, LAYER)):
            problems.append(f"{net} has no {LAYER} straps")
            continue
        off = [(x, y) for x, y in net_points if not on_strap(straps, net, LAYER, x, y)]
        if off:
            problems.append(f"{len(off)} of the {net} points are off its {LAYER} straps, such as {off[0]}")
        uncentred = [(x, y) for x, y in bumps if not on_strap(straps, net, LAYER, x, y)]
        if uncentred:
            problems.append(f"{len(uncentred)} {net} bumps have no {LAYER} strap of the net at their centre, "
                            f"such as {uncentred[0]}")
        uncrossed = [(x, y) for x, y in bumps if not on_strap(straps, net, CROSS_LAYER, x, y)]
        if uncrossed:
            problems.append(f"{len(uncrossed)} {net} bumps have no {CROSS_LAYER} strap of the net, such as {uncrossed[0]}")
    return problems


def render(config, die, pad, step, points):
    outline = " x ".join(f"{value:g}" for value in (die[2] - die[0], die[3] - die[1]))
    lines = [f"# Generated by {GENERATOR} from the BUMP_ settings of {config} and the {outline} um die;",
             "# regenerate with `make power-sources`, do not edit.",
             f"# Each bump feeds every {LAYER} strap of its net under its {pad:g} um pad, every {step:g} um.",
             "",
             "[power.sources]"]
    for net, (bumps, net_points) in points.items():
        lines.append(f"# {net}: {len(bumps)} bumps, {len(net_points)} points")
        lines.append(f"{net} = [")
        for x, y in net_points:
            lines.append(f'  ["{LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--def", dest="def_file", required=True, help="a layout with the grid, for the outline")
    parser.add_argument("--output", required=True)
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side in um")
    parser.add_argument("--step", type=float, default=1.0, help="spacing of the points along the strap in um")
    parser.add_argument("--check", action="store_true", help="compare with the output file instead of writing it")
    args = parser.parse_args()

    settings = read_make_settings(args.config)
    text = Path(args.def_file).read_text()
    die, points = generate(settings, text, args.pad, args.step)
    problems = check_points(text, points)
    content = render(args.config, die, args.pad, args.step, points)
    for net, (bumps, net_points) in points.items():
        print(f"SOURCES {net}: {len(bumps)} bumps, {len(net_points)} points on {LAYER}")
    if args.check:
        output = Path(args.output)
        if not output.exists():
            problems.append(f"no {output}")
        elif output.read_text() != content:
            problems.append(f"{output} differs from what {args.config} and {args.def_file} give: run make power-sources")
    elif not problems:
        Path(args.output).write_text(content)
    for problem in problems:
        print(f"SOURCES FAIL {problem}")
    print(f"SOURCES {'FAIL' if problems else 'PASS'} {args.output}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"SOURCES FAIL {error}")
        sys.exit(1)
