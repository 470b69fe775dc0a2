#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

GENERATOR = "scripts/port_timing.py"
CORNERS = ("SS", "TT", "FF")
SETUP_TYPES = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD_TYPES = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
EDGE_TYPES = ("rising_edge", "falling_edge")
CLOCK_TYPES = ("min_clock_tree_path", "max_clock_tree_path", "minimum_period", "min_pulse_width")
KNOWN_TYPES = SETUP_TYPES + HOLD_TYPES + EDGE_TYPES + CLOCK_TYPES + ("combinational",)


class LibertyError(Exception):
    pass


# PARSER
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise LibertyError("unbalanced braces")
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else None
        if following == ":":
            value = []
            position += 2
            while stream[position] != ";":
                value.append(stream[position])
                position += 1
            stack[-1].attributes[token] = " ".join(value)
            position += 1
        elif following == "(":
            close = stream.index(")", position)
            args = [word for word in stream[position + 2:close] if word != ","]
            after = stream[close + 1] if close + 1 < len(stream) else ";"
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                position = close + 2 if after == ";" else close + 1
        else:
            raise LibertyError(f"unexpected '{token}' near token {position}")
    if len(stack) != 1:
        raise LibertyError("file ends inside a group")
    return root


# TABLES
def numbers(text):
    return [float(value) for value in " ".join(text).replace(",", " ").split()]


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, at) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (at - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Tables:
    def __init__(self, library, point):
        self.point = point
        self.templates = {}
        for template in library.find("lu_table_template"):
            variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
            indices = [numbers(template.attributes[f"index_{axis}"]) if f"index_{axis}" in template.attributes
                       else None for axis in (1, 2)]
            self.templates[template.name()] = (variables, indices)

    def value(self, table):
        values = numbers(table.attributes.get("values", []))
        if not values:
            raise LibertyError(f"{table.kind} has no values")
        if table.name() == "scalar":
            return values[0]
        if table.name() not in self.templates:
            raise LibertyError(f"unknown template {table.name()}")
        variables, indices = self.templates[table.name()]
        for axis in (0, 1):
            if f"index_{axis + 1}" in table.attributes:
                indices[axis] = numbers(table.attributes[f"index_{axis + 1}"])
        points = [self.point[variable] for variable in variables if variable]
        if len(points) == 1:
            return interpolate(indices[0], values, points[0])
        rows = [values[row * len(indices[1]):(row + 1) * len(indices[1])] for row in range(len(indices[0]))]
        column = [interpolate(indices[1], row, points[1]) for row in rows]
        return interpolate(indices[0], column, points[0])


# PORTS
def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"^core\d_", "coreN_", base)


def read_library(path, point):
    text = Path(path).read_text()
    root = parse(text)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    unit = library.attributes.get("time_unit", "").strip('"')
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise LibertyError(f"{path}: time unit '{unit}' is not read")
    tables = Tables(library, point)
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append((group, group.attributes.get("direction")))
        elif group.kind == "bus":
            pins += [(pin, pin.attributes.get("direction", group.attributes.get("direction"))) for pin in group.find("pin")]
    if not pins:
        raise LibertyError(f"{path} has no pins")

    ports, clocks, paths = {}, {}, []
    for pin, direction in pins:
        name = pin.name()
        if direction not in ("input", "output", "inout"):
            raise LibertyError(f"{path}: pin {name} has no direction")
        group = ports.setdefault(port_group(name), {"direction": direction, "pins": set(), "clocks": set(),
                                                     "setup": None, "hold": None, "late": None, "early": None})
        group["pins"].add(name)
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "").strip('"')
            if kind not in KNOWN_TYPES:
                raise LibertyError(f"{path}: pin {name} has timing type {kind}")
            if kind in CLOCK_TYPES:
                figures = clocks.setdefault(name, {})
                for table in timing.groups:
                    figures.setdefault(kind, []).append(tables.value(table) * scale)
                continue
            constraint = [tables.value(table) * scale for table in timing.groups
                          if table.kind in ("rise_constraint", "fall_constraint")]
            delay = [tables.value(table) * scale for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            if kind == "combinational":
                paths.append((related, name, max(delay)))
                continue
            group["clocks"].add(related)
            if kind in SETUP_TYPES:
                group["setup"] = max(constraint + ([group["setup"]] if group["setup"] is not None else []))
            elif kind in HOLD_TYPES:
                group["hold"] = max(constraint + ([group["hold"]] if group["hold"] is not None else []))
            else:
                # The early clock-to-output stands in the group with an sdf_cond.
                key = "early" if "sdf_cond" in timing.attributes else "late"
                pick = min if key == "early" else max
                group[key] = pick(delay + ([group[key]] if group[key] is not None else []))
    return ports, clocks, paths


# OUTPUT
def cell(value):
    return "" if value is None else f"{value:.1f}"


def render(source, point, results):
    lines = [f".. Generated by {GENERATOR} from the Liberty models ptw_top_SS.lib, ptw_top_TT.lib and",
             f".. ptw_top_FF.lib of {source}. Regenerate with make integration-tables, do not edit.",
             "",
             f"Values are read at {point['related_pin_transition']:g} ps of clock and data transition "
             f"and {point['total_output_net_capacitance']:g} fF of output load, in ps. "
             "Each is the worst over the rising and falling edges and over the ports of the group.",
             ""]
    first = results[CORNERS[0]][0]
    for corner in CORNERS:
        ports = results[corner][0]
        lines += [f"{corner}", "~" * len(corner), "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Port group", "     - Dir", "     - Ports", "     - Clock",
                  "     - Setup", "     - Hold", "     - Clock to output, early", "     - Clock to output, late"]
        for name in sorted(first, key=lambda name: (first[name]["direction"], name)):
            group = ports[name]
            clocks = ", ".join(f"``{clock}``" for clock in sorted(group["clocks"])) or "untimed"
            lines += [f"   * - ``{name}``", f"     - {group['direction']}", f"     - {len(group['pins'])}",
                      f"     - {clocks}", f"     - {cell(group['setup'])}", f"     - {cell(group['hold'])}",
                      f"     - {cell(group['early'])}", f"     - {cell(group['late'])}"]
        lines.append("")
    lines += ["Clock pins", "~~~~~~~~~~", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Clock pin", "     - Corner", "     - Minimum period", "     - Clock tree path, early to late"]
    for clock in sorted(results[CORNERS[0]][1]):
        for corner in CORNERS:
            figures = results[corner][1][clock]
            period = max(figures.get("minimum_period", [0.0]))
            tree = f"{min(figures['min_clock_tree_path']):.1f} to {max(figures['max_clock_tree_path']):.1f}" \
                if "min_clock_tree_path" in figures and "max_clock_tree_path" in figures else ""
            lines += [f"   * - ``{clock}``", f"     - {corner}", f"     - {period:.1f}", f"     - {tree}"]
    lines.append("")
    paths = {corner: results[corner][2] for corner in CORNERS}
    if any(paths.values()):
        lines += ["Paths through the block", "~~~~~~~~~~~~~~~~~~~~~~~", ""]
        for corner in CORNERS:
            for start, end, delay in sorted(paths[corner]):
                lines.append(f"- {corner}: ``{start}`` to ``{end}``, {delay:.1f} ps")
    else:
        lines.append("The models hold no combinational path from an input to an output.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs=3, required=True, metavar="FILE", help="the SS, TT and FF models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", help="name of the layout for the table's header")
    parser.add_argument("--transition", type=float, default=20.0, help="clock and data transition in ps")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF")
    args = parser.parse_args()
    point = {"related_pin_transition": args.transition, "constrained_pin_transition": args.transition,
             "input_net_transition": args.transition, "total_output_net_capacitance": args.load,
             "input_transition_time": args.transition}
    results = {}
    try:
        for corner, path in zip(CORNERS, args.lib):
            results[corner] = read_library(path, point)
        groups = {corner: set(results[corner][0]) for corner in CORNERS}
        for corner in CORNERS[1:]:
            if groups[corner] != groups[CORNERS[0]]:
                raise LibertyError(f"the {corner} model has other port groups than the {CORNERS[0]} model: "
                                   f"{sorted(groups[corner] ^ groups[CORNERS[0]])}")
    except (OSError, LibertyError, ValueError, KeyError, IndexError) as error:
        print(f"PORTS FAIL {error}")
        return 1
    Path(args.out).write_text(render(args.layout or ", ".join(args.lib), point, results))
    for corner in CORNERS:
        ports = results[corner][0]
        setup = max(group["setup"] for group in ports.values() if group["setup"] is not None)
        late = max(group["late"] for group in ports.values() if group["late"] is not None)
        print(f"PORTS {corner}: {len(ports)} groups, worst setup {setup:.1f} ps, latest output {late:.1f} ps")
    print(f"PORTS PASS {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
