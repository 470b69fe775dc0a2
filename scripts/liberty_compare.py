#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)
CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
DELAYS = {"rising_edge": "rise", "falling_edge": "fall"}
IGNORED = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}
LIMIT_PS = 5.0
LIMIT_SHARE = 0.05
ALTER_PS = 50.0


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.groups = {}, []


class LibertyError(Exception):
    pass


# LIBERTY READER
def parse(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def arguments():
        nonlocal position
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            word = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[word] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(word, values[0] if values else "")
                    body(child)
                    group.groups.append(child)
                else:
                    if word == "values":
                        group.attributes.setdefault(word, []).append(values)
                    else:
                        group.attributes[word] = values
                    if tokens[position] == ";":
                        position += 1
            else:
                raise LibertyError(f"unexpected '{tokens[position]}' after '{word}'")
        position += 1

    try:
        if tokens[0] != "library" or tokens[1] != "(":
            raise LibertyError("no library group")
        position = 2
        library = Group("library", arguments()[0])
        if tokens[position] != "{":
            raise LibertyError("library has no body")
        position += 1
        body(library)
    except IndexError:
        raise LibertyError("file ends inside a group")
    return library


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name)
        if template is None:
            raise LibertyError(f"table template {group.name} is not defined")
        self.variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        self.indices = []
        for position in range(len(self.variables)):
            key = f"index_{position + 1}"
            source = group.attributes.get(key) or template.attributes.get(key)
            if not source:
                raise LibertyError(f"table {group.kind} has no {key}")
            self.indices.append(numbers(source[0]))
        rows = [numbers(row) for values in group.attributes.get("values", []) for row in values]
        if not rows:
            raise LibertyError(f"table {group.kind} has no values")
        if len(self.variables) == 1:
            rows = [value for row in rows for value in row]
            if len(rows) != len(self.indices[0]):
                raise LibertyError(f"table {group.kind} has {len(rows)} values for {len(self.indices[0])} points")
        elif len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
            raise LibertyError(f"table {group.kind} does not match its indices")
        self.rows = rows

    @staticmethod
    def weights(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        slot = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return slot, slot + 1, (value - index[slot]) / (index[slot + 1] - index[slot])

    def lookup(self, point):
        missing = [name for name in self.variables if name not in point]
        if missing:
            raise LibertyError(f"no value for table variable {missing[0]}")
        if len(self.variables) == 1:
            low, high, share = self.weights(self.indices[0], point[self.variables[0]])
            return self.rows[low] + share * (self.rows[high] - self.rows[low])
        low_1, high_1, share_1 = self.weights(self.indices[0], point[self.variables[0]])
        low_2, high_2, share_2 = self.weights(self.indices[1], point[self.variables[1]])
        first = self.rows[low_1][low_2] + share_2 * (self.rows[low_1][high_2] - self.rows[low_1][low_2])
        second = self.rows[high_1][low_2] + share_2 * (self.rows[high_1][high_2] - self.rows[high_1][low_2])
        return first + share_1 * (second - first)


# MODEL ARCS
def model_arcs(library, cell_name):
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell" and group.name == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells named {cell_name}")
    pins, arcs = {}, {}
    members = []
    for group in cells[0].groups:
        members.extend(group.groups if group.kind == "bus" else [group])
    for pin in members:
        if pin.kind in ("pg_pin", "leakage_power", "internal_power"):
            continue
        if pin.kind != "pin":
            raise LibertyError(f"group {pin.kind}({pin.name}) in the cell is not read")
        if "capacitance" not in pin.attributes or "direction" not in pin.attributes:
            raise LibertyError(f"pin {pin.name} has no direction or capacitance")
        pins[pin.name] = (pin.attributes["direction"], float(pin.attributes["capacitance"]))
        for timing in pin.groups:
            if timing.kind == "internal_power":
                continue
            if timing.kind != "timing":
                raise LibertyError(f"group {timing.kind} in pin {pin.name} is not read")
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in IGNORED:
                continue
            if kind in CHECKS:
                check, clock_edge = CHECKS[kind]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind in DELAYS:
                check = "output_min" if "sdf_cond" in timing.attributes else "output_max"
                clock_edge = DELAYS[kind]
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                raise LibertyError(f"pin {pin.name}: timing_type {kind} is not read")
            if not clock:
                raise LibertyError(f"pin {pin.name}: {kind} arc has no related_pin")
            known = {table_kind for table_kind in tables.values()} | {"rise_transition", "fall_transition"}
            unknown = [group.kind for group in timing.groups if group.kind not in known]
            if unknown or not any(group.kind in tables.values() for group in timing.groups):
                raise LibertyError(f"pin {pin.name}: {kind} arc has tables {[group.kind for group in timing.groups]}")
            for edge, table_kind in tables.items():
                found = [group for group in timing.groups if group.kind == table_kind]
                if not found:
                    continue
                if len(found) > 1:
                    raise LibertyError(f"pin {pin.name}: {kind} arc has {len(found)} {table_kind} tables")
                key = (check, pin.name, clock, clock_edge, edge)
                if key in arcs:
                    raise LibertyError(f"pin {pin.name}: two {check} {edge} arcs from {clock_edge} {clock}")
                arcs[key] = Table(found[0], templates)
    return pins, arcs


# FLAT FIGURES
def flat_figures(path):
    clocks, figures, ports = {}, {}, set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            try:
                if fields[0] == "clock" and len(fields) == 5 and fields[3] == "slew":
                    clocks[fields[1]] = (fields[2], float(fields[4]))
                    continue
                if fields[0] in ("setup", "hold", "output_max", "output_min"):
                    ports.add(fields[1])
                    if len(fields) == 6 and fields[5] == "none":
                        continue
                    if len(fields) == 8 and fields[6] in ("slew", "load"):
                        key = tuple(fields[:5])
                        if key in figures:
                            raise ValueError("repeated figure")
                        figures[key] = (float(fields[5]), float(fields[7]))
                        continue
                raise ValueError("unknown line")
            except (ValueError, IndexError) as error:
                raise LibertyError(f"{path}:{number}: {error}: {line.strip()}")
    if not clocks:
        raise LibertyError(f"{path}: no clock")
    return clocks, figures, ports


def alter(text, port, path):
    start = text.find(f'pin("{port}")')
    if start < 0:
        raise LibertyError(f"no pin {port} to alter")
    match = re.compile(r'values\("([^"]*)"').search(text, start)
    changed = ",".join(f"{float(value) + ALTER_PS:g}" for value in match.group(1).split(","))
    text = text[:match.start(1)] + changed + text[match.end(1):]
    with open(path, "w") as file:
        file.write(text)
    print(f"liberty: first table of {port} raised by {ALTER_PS:g} ps in {path}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("flat", help="figures written by scripts/liberty_flat.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--report", help="every comparison, one a line")
    parser.add_argument("--alter", metavar="PORT", help="check a copy with the first table of PORT raised")
    parser.add_argument("--altered", help="where the altered copy is written")
    args = parser.parse_args()
    label = f"LIBERTY {args.corner}"
    try:
        with open(args.liberty) as file:
            text = file.read()
        if args.alter:
            text = alter(text, args.alter, args.altered or args.liberty + ".altered")
        pins, arcs = model_arcs(parse(text), args.cell)
        clocks, figures, ports = flat_figures(args.flat)
    except (OSError, LibertyError) as error:
        print(f"{label} FAIL: {error}")
        return 1

    faults = []
    clock_ports = {port: name for name, (port, _) in clocks.items()}
    for port in sorted(ports - set(pins)):
        faults.append(f"port {port} is not in the model")
    for pin in sorted(set(pins) - ports - set(clock_ports)):
        faults.append(f"model pin {pin} is not a port of the netlist")
    rows, worst = [], (0.0, None, 0.0)
    for key, table in sorted(arcs.items()):
        check, pin, clock_pin, clock_edge, edge = key
        clock = clock_ports.get(clock_pin)
        if clock is None:
            faults.append(f"{check} arc of {pin} is related to {clock_pin}, which is no clock")
            continue
        figure = figures.pop((check, pin, clock, clock_edge, edge), None)
        if figure is None:
            faults.append(f"{check} {edge} arc of {pin} from {clock_edge} {clock} has no flat figure")
            continue
        flat, condition = figure
        clock_slew = clocks[clock][1]
        if check.startswith("output"):
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": pins[pin][1] + condition}
        else:
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": condition}
        try:
            model = table.lookup(point)
        except LibertyError as error:
            faults.append(f"{check} {edge} arc of {pin}: {error}")
            continue
        difference = model - flat
        limit = max(LIMIT_PS, LIMIT_SHARE * abs(flat))
        rows.append(f"{check} {pin} {clock} {clock_edge} {edge} model {model:.2f} flat {flat:.2f} "
                    f"difference {difference:+.2f} limit {limit:.2f}")
        if abs(difference) > limit:
            faults.append(f"{check} {edge} arc of {pin} from {clock}: model {model:.2f} ps, flat {flat:.2f} ps")
        if worst[1] is None or abs(difference) > abs(worst[0]):
            worst = (difference, f"{check} {edge} {pin} from {clock}", limit)
    for check, pin, clock, clock_edge, edge in sorted(figures):
        faults.append(f"flat {check} {edge} of {pin} from {clock_edge} {clock} has no arc in the model")
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(rows) + "\n")
    for fault in faults[:20]:
        print(f"{label}: {fault}")
    if len(faults) > 20:
        print(f"{label}: {len(faults) - 20} more faults")
    if not rows:
        print(f"{label} FAIL: no arc compared")
        return 1
    summary = f"{len(rows)} arcs, worst {worst[0]:+.2f} ps ({worst[1]}, limit {worst[2]:.2f} ps)"
    print(f"{label} {'FAIL' if faults else 'PASS'}: {summary}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
