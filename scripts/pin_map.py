#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bump_sources import generate, pad_straps, read_outline, read_straps  # noqa: E402
from check_floorplan import read_make_settings  # noqa: E402

GENERATOR = "scripts/pin_map.py"
EDGE_TOLERANCE = 1.0  # um between a pin centre and its die edge
EDGE_ORDER = ("West", "East", "South", "North")

# Edge of every port by name, as the integration notes give it
EDGE_RULES = (
    (r"core\d_|clk$|rst_n$", "West"),
    (r"axi_|inv_", "East"),
    (r"apb_|pclk$|presetn$|tck$|tms$|tdi$|tdo$|trst_n$|scan_", "South"),
)


class PinMapError(Exception):
    pass


# PINS
def read_pins(text, units, die):
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise PinMapError("no PINS section")
    pins = []
    supplies = 0
    entries = [entry for entry in re.split(r"\n\s*-\s+", section.group(2)) if entry.strip()]
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            supplies += 1
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        shape = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not (direction and shape and place):
            raise PinMapError(f"pin {name}: no direction, shape or placement")
        if place.group(3) != "N":
            raise PinMapError(f"pin {name}: orientation {place.group(3)} is not read")
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        x = (int(place.group(1)) + (x1 + x2) / 2) / units
        y = (int(place.group(2)) + (y1 + y2) / 2) / units
        pins.append({"name": name, "direction": direction.group(1).lower(), "layer": shape.group(1),
                     "x": x, "y": y, "edge": edge_of(name, x, y, die)})
    if len(pins) + supplies != int(section.group(1)):
        raise PinMapError(f"PINS gives {section.group(1)} pins, {len(pins) + supplies} were read")
    return pins


def edge_of(name, x, y, die):
    distances = {"West": x - die[0], "East": die[2] - x, "South": y - die[1], "North": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE:
        raise PinMapError(f"pin {name} at ({x:.3f}, {y:.3f}) is not on an edge")
    return edge


def check_edges(pins):
    problems = []
    for pin in pins:
        expected = next((edge for pattern, edge in EDGE_RULES if re.match(pattern, pin["name"])), None)
        if expected is None:
            problems.append(f"pin {pin['name']} has no edge rule")
        elif pin["edge"] != expected:
            problems.append(f"pin {pin['name']} is on the {pin['edge']} edge, the notes give {expected}")
    return problems


# BUSES
def base_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def along(pin):
    # West and east run north to south, south and north west to east
    return -pin["y"] if pin["edge"] in ("West", "East") else pin["x"]


def span(members):
    members = list(members)
    axis = "y" if members[0]["edge"] in ("West", "East") else "x"
    values = [pin[axis] for pin in members]
    return axis, min(values), max(values)


def buses(pins):
    groups = {}
    for pin in pins:
        base, bit = base_name(pin["name"])
        groups.setdefault(base, []).append((bit, pin))
    rows = []
    for base, members in groups.items():
        edges = {pin["edge"] for _, pin in members}
        if len(edges) != 1:
            raise PinMapError(f"{base} is split over the {' and '.join(sorted(edges))} edges")
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        low, high = members[0][1], members[-1][1]
        positions = [along(pin) for _, pin in members]
        rows.append({"name": base, "width": len(members), "bits": (members[0][0], members[-1][0]),
                     "direction": low["direction"], "layer": "/".join(sorted({pin["layer"] for _, pin in members})),
                     "edge": low["edge"], "low": low, "high": high, "start": min(positions),
                     "span": span(pin for _, pin in members)})
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["start"]))
    return rows


# OUTPUT
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def point(pin):
    return f"{pin['x']:.3f}, {pin['y']:.3f}"


def render_pins(source, die, pins, rows):
    lines = [f".. Generated by {GENERATOR} from {source}. Regenerate with make integration-tables, do not edit.",
             ""]
    for edge in EDGE_ORDER:
        edge_rows = [row for row in rows if row["edge"] == edge]
        if not edge_rows:
            continue
        count = sum(row["width"] for row in edge_rows)
        lines += [f"{edge} edge", "^" * len(f"{edge} edge"), "",
                  f"{count} pins, listed {'north to south' if edge in ('West', 'East') else 'west to east'}."
                  " Coordinates are pin centres in um from the die's lower left corner.", ""]
        table = []
        for row in edge_rows:
            port = row["name"] if row["bits"][0] is None else f"{row['name']}[{row['bits'][1]}:{row['bits'][0]}]"
            axis, low, high = row["span"]
            extent = "" if row["width"] == 1 else f"{axis} {low:.3f} to {high:.3f}"
            table.append([f"``{port}``", row["direction"], row["layer"], point(row["low"]), extent])
        lines += rst_table(["Port", "Dir", "Layer", "Bit 0 or pin (x, y)", "Bus span (um)"], table)
        lines.append("")
    lines.append(f"The die is {die[2] - die[0]:g} x {die[3] - die[1]:g} um. The bits of a bus are not in order "
                 "along the edge and buses interleave, so the span only bounds a bus. "
                 "Every pin is listed in pin_map.csv beside this file.")
    return "\n".join(lines) + "\n"


def render_csv(source, pins):
    lines = [f"# Generated by {GENERATOR} from {source}. Regenerate with make integration-tables, do not edit.",
             "port,direction,edge,layer,x_um,y_um"]
    for pin in sorted(pins, key=lambda pin: (EDGE_ORDER.index(pin["edge"]), along(pin))):
        lines.append(f"{pin['name']},{pin['direction']},{pin['edge'].lower()},{pin['layer']},{pin['x']:.3f},{pin['y']:.3f}")
    return "\n".join(lines) + "\n"


def render_bumps(source, config, pad, text, die, points):
    units, _, core_origin = read_outline(text)
    straps = read_straps(text, units)
    lines = [f".. Generated by {GENERATOR} from {source} and the BUMP_ settings of {config}."
             " Regenerate with make integration-tables, do not edit.", ""]
    table = []
    for net, (bumps, _) in points.items():
        for x, y in sorted(bumps, key=lambda bump: (bump[1], bump[0])):
            centres = ", ".join(f"{centre:.3f}" for centre in pad_straps(straps, net, x, pad))
            table.append([net, f"{x:.3f}", f"{y:.3f}", centres])
    lines += rst_table(["Net", "x (um)", "y (um)", "M9 strap centres under the pad (x, um)"], table)
    counts = ", ".join(f"{len(bumps)} {net}" for net, (bumps, _) in points.items())
    lines += ["", f"Bump centres are in um from the die's lower left corner, with the core origin at "
              f"({core_origin[0]:g}, {core_origin[1]:g}). The table holds {counts} bumps over the block."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--config", required=True, help="flow/config.mk, for the BUMP_ settings")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side in um")
    parser.add_argument("--layout", help="name of the layout for the tables' headers")
    args = parser.parse_args()
    source = f"6_final.def of {args.layout}" if args.layout else args.def_file

    text = Path(args.def_file).read_text()
    units, die, _ = read_outline(text)
    pins = read_pins(text, units, die)
    problems = check_edges(pins)
    if problems:
        for problem in problems[:20]:
            print(f"PINS FAIL {problem}")
        print(f"PINS FAIL {len(problems)} pins off their edge")
        return 1
    rows = buses(pins)
    settings = read_make_settings(args.config)
    die, points = generate(settings, text, args.pad, 1.0)
    for net, (bumps, _) in points.items():
        if not bumps:
            raise PinMapError(f"no {net} bumps over the die")

    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "pin_map.rst").write_text(render_pins(source, die, pins, rows))
    (out / "pin_map.csv").write_text(render_csv(source, pins))
    (out / "bumps.rst").write_text(render_bumps(source, args.config, args.pad, text, die, points))
    per_edge = ", ".join(f"{edge} {sum(1 for pin in pins if pin['edge'] == edge)}" for edge in EDGE_ORDER
                         if any(pin["edge"] == edge for pin in pins))
    bumps = ", ".join(f"{net} {len(bumps)}" for net, (bumps, _) in points.items())
    print(f"PINS PASS {len(pins)} signal pins ({per_edge}), bumps {bumps}, tables in {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError, PinMapError) as error:
        print(f"PINS FAIL {error}")
        sys.exit(1)
