#!/usr/bin/env python3
"""Maps ECO 3 onto the spare cells of the release 1.2 netlist, as edits for the routed database."""

import argparse
import gzip
import json
import math
import random
import re
import sys
from pathlib import Path

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
LANES = 4 * 8192
MASK = (1 << LANES) - 1


class MapError(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        self.cells = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [unescape(bit.strip()) for bit in net.strip("{}").split(",")]
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                elif net:
                    pins[pin] = unescape(net)
            self.cells[unescape(name)] = [master, pins]
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            name = unescape(name)
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.outputs = outputs
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in self.outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def connect(self, inst, pin, net):
        master, pins = self.cells[inst]
        old = pins.get(pin)
        if pin in self.outputs.get(master, ()):
            if old is not None and self.driver.get(old) == (inst, pin):
                del self.driver[old]
            self.driver[net] = (inst, pin)
        else:
            if old is not None:
                self.loads[old] = [load for load in self.loads.get(old, []) if load != (inst, pin)]
            self.loads.setdefault(net, []).append((inst, pin))
        pins[pin] = net


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            direction = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions, outputs


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<function>", "eval")
    return names, code


# SIMULATION
class Simulator:
    """Random lanes through the combinational cone of a net, with every
    register, macro output and input port as a free variable."""

    def __init__(self, netlist, functions, stored, rename):
        self.netlist = netlist
        self.functions = functions
        self.stored = stored
        self.rename = rename
        self.compiled = {}
        self.values = {}
        self.variables = {}

    def variable(self, key):
        if key not in self.variables:
            raise MapError(f"no value for {key}")
        return self.variables[key]

    def leaf(self, net):
        """The value of a net that no function drives, or None."""
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in self.netlist.driver:
            if self.netlist.ports.get(net) == "input":
                return self.variable(("port", net))
            raise MapError(f"net {net} has no driver")
        inst, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[inst]
        if master in self.stored:
            state = self.variable(("reg", self.rename.get(inst, inst)))
            return state if pin == "Q" else MASK ^ state
        if master.startswith("TIEHI"):
            return MASK
        if master.startswith("TIELO"):
            return 0
        if (master, pin) not in self.functions:
            return self.variable(("macro", inst, pin))
        return None

    def function(self, master, pin):
        if (master, pin) not in self.compiled:
            self.compiled[(master, pin)] = compile_function(self.functions[(master, pin)])
        return self.compiled[(master, pin)]

    def net(self, root):
        stack = [root]
        steps = 0
        while stack:
            steps += 1
            if steps > 50 * len(self.netlist.cells):
                raise MapError(f"no end to the cone of {root}, a combinational loop")
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            value = self.leaf(net)
            if value is not None:
                self.values[net] = value
                stack.pop()
                continue
            inst, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[inst]
            names, code = self.function(master, pin)
            missing = [pins[name] for name in names if pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[pins[name]] for name in names}
            self.values[net] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[root]

    def support(self, root):
        keys = set()
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'"):
                continue
            seen.add(net)
            if net not in self.netlist.driver:
                if self.netlist.ports.get(net) == "input":
                    keys.add(("port", net))
                continue
            inst, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[inst]
            if master in self.stored:
                keys.add(("reg", self.rename.get(inst, inst)))
            elif master.startswith("TIE"):
                continue
            elif (master, pin) in self.functions:
                names, _ = self.function(master, pin)
                stack.extend(pins[name] for name in names)
            else:
                keys.add(("macro", inst, pin))
        return keys


def random_values(keys, seed):
    """Each variable is 1 with probability 1/2, 1/8, 7/8 and 1/64 in four
    quarters of the lanes, so that wide decodes (an APB offset, a TAP state)
    are hit often."""
    generator = random.Random(seed)
    values = {}
    quarter = LANES // 4
    for key in sorted(keys, key=str):
        bits = [generator.getrandbits(quarter) for _ in range(6)]
        even = bits[0]
        low = bits[1] & bits[2] & bits[3]
        high = bits[1] | bits[2] | bits[3]
        rare = low & bits[4] & bits[5]
        values[key] = even | (low << quarter) | (high << (2 * quarter)) | (rare << (3 * quarter))
    return values


def cone_nets(netlist, root, stored):
    nets = set()
    stack = [root]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        if net in netlist.driver:
            inst, _ = netlist.driver[net]
            master, pins = netlist.cells[inst]
            if master not in stored:
                stack.extend(net for pin, net in pins.items() if pin not in netlist.outputs[master])
    return nets


def data_net(netlist, register):
    master, pins = netlist.cells[register]
    if "D" not in pins:
        raise MapError(f"register {register} has no D pin")
    return pins["D"]


def compare(release, patched, functions, stored, rename, points, seed):
    """Points whose next state or output differs between the two netlists."""
    keys = set()
    release_sim = Simulator(release, functions, stored, rename)
    patched_sim = Simulator(patched, functions, stored, {})
    nets = []
    for point in points:
        if point.endswith(":data"):
            register = point[: -len(":data")]
            nets.append((point, data_net(release, register), data_net(patched, register)))
        else:
            nets.append((point, point, point))
    for _, left, right in nets:
        keys |= release_sim.support(left) | patched_sim.support(right)
    values = random_values(keys, seed)
    release_sim.variables = values
    patched_sim.variables = values
    return [point for point, left, right in nets if release_sim.net(left) != patched_sim.net(right)]


# PLACEMENT
def read_positions(path):
    positions = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return positions


def distance(positions, first, second):
    (x0, y0), (x1, y1) = positions[first], positions[second]
    return math.hypot(x1 - x0, y1 - y0)


# SPARES
def free_spares(netlist, outputs):
    """Spare cells whose inputs all sit on their group's tie nets and whose
    outputs drive nothing."""
    free = {}
    for name, (master, pins) in netlist.cells.items():
        if not name.startswith("spare_") or master.startswith("TIE"):
            continue
        group = name.split("_")[1] if not name.startswith("spare_t") else "_".join(name.split("_")[1:3])
        tied = all(net in (f"spare_{group}_lo", f"spare_{group}_hi")
                   for pin, net in pins.items() if pin not in outputs[master] and pin != "CLK")
        open_outputs = all(not netlist.loads.get(pins[pin]) for pin in outputs[master] if pin in pins)
        if tied and open_outputs:
            free[name] = master
    return free


def nearest(free, used, positions, kind, target, count=1):
    choices = sorted((distance(positions, name, target), name) for name, master in free.items()
                     if master.startswith(kind) and name not in used)
    if len(choices) < count:
        raise MapError(f"fewer than {count} free {kind} spares")
    return [name for _, name in choices[:count]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release 1.2 final netlist")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--points", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF of each macro, for its output pins")
    parser.add_argument("--seed", type=int, default=20261225)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions, outputs = read_functions(args.lib)
    for path in args.macro_lef:
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            outputs[macro.group(1)] = {pin.group(1) for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.M | re.S)
                                       if re.search(r"DIRECTION\s+OUTPUT", pin.group(2))}
    stored = {cell for cell in outputs if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))}
    release = Netlist(args.release, outputs)
    patched = Netlist(args.patched, outputs)
    positions = read_positions(args.def_file)
    points = [line.strip() for line in open(args.points) if line.strip()]
    new_registers = [line.split()[0] for line in open(args.new_registers) if line.strip()]
    if len(new_registers) != 1:
        raise MapError(f"expected one new register, found {new_registers}")
    free = free_spares(release, outputs)
    used = {}
    edits = []
    table = []

    def join(inst, pin, net, role):
        edits.append((inst, pin, net))
        release.connect(inst, pin, net)
        table.append((inst, pin, net, role))

    def use(spare, function):
        used[spare] = function

    # READ FIX
    # apb_penable and the reset are found behind the ports' buffers.
    penable_loads = release.loads.get("apb_penable", [])
    if len(penable_loads) != 1:
        raise MapError("apb_penable does not drive one input buffer")
    penable_buffer = penable_loads[0][0]
    penable = release.cells[penable_buffer][1]["Y"]
    ready_buffer, _ = release.driver["apb_pready"]
    not_reset = release.cells[ready_buffer][1]["A"]
    reset_inverter, _ = release.driver[not_reset]
    if not release.cells[reset_inverter][0].startswith("INV"):
        raise MapError(f"{not_reset} is not driven by an inverter")
    reset = release.cells[reset_inverter][1]["A"]

    anchor = release.loads[penable][0][0]
    flop = nearest(free, used, positions, "SDFH", anchor)[0]
    use(flop, "reset_missed, on QN")
    inverters = nearest(free, used, positions, "INV", flop, 2)
    nors = nearest(free, used, positions, "NOR2", flop, 2)
    missed_n, missed, penable_n, penable_gated, ready = (
        "eco3_reset_missed_n", "eco3_reset_missed", "eco3_apb_penable_n", "eco3_apb_penable", "eco3_apb_pready")
    penable_targets = [(inst, pin) for inst, pin in release.loads[penable]]

    join(flop, "D", reset, "reset_missed from the synchronized reset")
    join(flop, "QN", missed_n, "reset_missed, inverted")
    use(inverters[0], "reset_missed")
    join(inverters[0], "A", missed_n, "")
    join(inverters[0], "Y", missed, "")
    use(inverters[1], "not apb_penable")
    join(inverters[1], "A", penable, "")
    join(inverters[1], "Y", penable_n, "")
    use(nors[0], "apb_penable and not reset_missed")
    join(nors[0], "A", penable_n, "")
    join(nors[0], "B", missed, "")
    join(nors[0], "Y", penable_gated, "")
    for inst, pin in penable_targets:
        join(inst, pin, penable_gated, "load of apb_penable")
    use(nors[1], "apb_pready")
    join(nors[1], "A", reset, "")
    join(nors[1], "B", missed, "")
    join(nors[1], "Y", ready, "")
    join(ready_buffer, "A", ready, "apb_pready output buffer")

    rename = {flop: new_registers[0]}
    left = compare(release, patched, functions, stored, rename, points, args.seed)

    # REVISION BITS
    # A point that the read fix leaves different takes one more term from a
    # decode that a neighbouring bit's cone already holds (a net that reads no
    # register of the same bus): an XOR2 at a pin of its cone, or an AND made
    # of two NAND2.
    for point in left:
        if point == "apb_pready" or not point.endswith(":data"):
            raise MapError(f"{point} still differs after the read fix")
        register = point[: -len(":data")]
        base = register.split("[")[0]
        bit = int(register.split("[")[1].split("]")[0])
        neighbours = [name for name in release.cells if name.startswith(base + "[") and name != register]
        neighbours = sorted(neighbours, key=lambda name: abs(int(name.split("[")[1].split("]")[0]) - bit))[:2]
        terms = []
        for neighbour in neighbours:
            cone = [data_net(release, neighbour)]
            seen = set()
            depth = 0
            while cone and depth < 4:
                following = []
                for net in cone:
                    if net in seen or net not in release.driver:
                        continue
                    seen.add(net)
                    terms.append(net)
                    inst, _ = release.driver[net]
                    master, pins = release.cells[inst]
                    if master in stored:
                        continue
                    following.extend(net for pin, net in pins.items() if pin not in outputs[master])
                cone = following
                depth += 1
        probe = Simulator(release, functions, stored, rename)
        pins_in_cone = []
        cone = [(register, "D")]
        for depth in range(3):
            following = []
            for inst, pin in cone:
                pins_in_cone.append((inst, pin))
                net = release.cells[inst][1][pin]
                if net in release.driver:
                    driver, _ = release.driver[net]
                    master, pins = release.cells[driver]
                    if master not in stored:
                        following.extend((driver, name) for name in pins if name not in outputs[master])
            cone = following
        found = None
        for kind, cells in (("XOR2", 1), ("NAND2", 2)):
            for inst, pin in pins_in_cone:
                spares = nearest(free, used, positions, kind, inst, cells)
                outputs_of_inst = {net for name, net in release.cells[inst][1].items() if name in outputs[release.cells[inst][0]]}
                for term in dict.fromkeys(terms):
                    if outputs_of_inst & cone_nets(release, term, stored):
                        continue
                    if any(key[0] == "reg" and key[1].startswith(base + "[") for key in probe.support(term)):
                        continue
                    old = release.cells[inst][1][pin]
                    trial = f"eco3_{base.split('.')[-1]}_{register.split('[')[1].split(']')[0]}"
                    saved = [dict(release.cells[name][1]) for name in spares]
                    if kind == "XOR2":
                        trial_pins = [(spares[0], {"A": old, "B": term, "Y": trial})]
                    else:
                        trial_pins = [(spares[0], {"A": old, "B": term, "Y": trial + "_n"}),
                                      (spares[1], {"A": trial + "_n", "B": trial + "_n", "Y": trial})]
                    for name, connections in trial_pins:
                        for spare_pin, net in connections.items():
                            release.connect(name, spare_pin, net)
                    release.connect(inst, pin, trial)
                    if not compare(release, patched, functions, stored, rename, [point], args.seed):
                        found = (kind, inst, pin, old, term, spares, trial)
                    release.connect(inst, pin, old)
                    for name, connections in zip(spares, saved):
                        for spare_pin, net in connections.items():
                            release.connect(name, spare_pin, net)
                        for spare_pin in set(release.cells[name][1]) - set(connections):
                            del release.cells[name][1][spare_pin]
                    release.driver.pop(trial, None)
                    release.driver.pop(trial + "_n", None)
                    release.loads.pop(trial, None)
                    release.loads.pop(trial + "_n", None)
                    if found:
                        break
                if found:
                    break
            if found:
                break
        if not found:
            raise MapError(f"no mapping onto the free spares for {point}")
        kind, inst, pin, old, term, spares, trial = found
        if kind == "XOR2":
            use(spares[0], f"{register} revision term")
            join(spares[0], "A", old, "")
            join(spares[0], "B", term, "revision term")
            join(spares[0], "Y", trial, "")
        else:
            use(spares[0], f"{register} revision term, inverted")
            use(spares[1], f"{register} revision term")
            join(spares[0], "A", old, "")
            join(spares[0], "B", term, "revision term")
            join(spares[0], "Y", trial + "_n", "")
            join(spares[1], "A", trial + "_n", "")
            join(spares[1], "B", trial + "_n", "")
            join(spares[1], "Y", trial, "")
        join(inst, pin, trial, "revision term joined")

    remaining = compare(release, patched, functions, stored, rename, points, args.seed)
    if remaining:
        raise MapError(f"points still differ: {remaining[:5]}")

    # SCAN CHAIN
    # The used flop joins the pclk segment whose two flops lie nearest it, so
    # that both new hops are short and no lockup latch is needed.
    chains = json.load(open(args.chains))
    best = None
    for chain in chains["chains"]:
        cells = chain["cells"]
        for first, second in zip(cells, cells[1:]):
            if first["clock"] != "pclk" or second["clock"] != "pclk":
                continue
            wire = distance(positions, first["name"], flop) + distance(positions, flop, second["name"])
            if best is None or wire < best[0]:
                best = (wire, chain["index"], first["name"], second["name"])
    if best is None:
        raise MapError("no pclk chain segment")
    wire, chain_index, first, second = best
    scan_in = release.cells[second][1]["SI"]
    join(flop, "SI", scan_in, f"scan input, chain {chain_index} after {first}")
    join(flop, "SE", release.cells[second][1]["SE"], "scan enable of its chain neighbour")
    join(second, "SI", missed_n, "scan input, after the used flop")

    # OUTPUT
    with open(args.out, "w") as handle:
        for inst, pin, net in edits:
            handle.write(f"connect {inst} {pin} {net}\n")
        handle.write(f"chain {chain_index} {first} {flop} {second}\n")
        handle.write(f"register {flop} {new_registers[0]}\n")
    print("ECO 3 mapping on the release 1.2 netlist, generated by eco/eco3_map.py")
    print(f"points {len(points)} after_read_fix {len(left)} after_mapping {len(remaining)} lanes {LANES}")
    print(f"penable {penable} reset {reset} not_reset {not_reset} ready_buffer {ready_buffer}")
    for spare, function in used.items():
        joined = sorted({inst for inst, pin, net, role in table if inst != spare and any(
            net == other for other_inst, other_pin, other, _ in table if other_inst == spare)})
        far = max([distance(positions, spare, inst) for inst in joined] or [0.0])
        print(f"spare {spare} {release.cells[spare][0]} {function!r} farthest_um {far:.2f}")
    for inst, pin, net, role in table:
        print(f"pin {inst}/{pin} {net} {role!r}")
    print(f"chain {chain_index} {first} {flop} {second} hops_um {distance(positions, first, flop):.2f} "
          f"{distance(positions, flop, second):.2f} replaced_um {distance(positions, first, second):.2f}")
    print(f"spares_left_apb {' '.join(sorted(name for name in free if name.startswith('spare_apb_') and name not in used))}")


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        sys.exit(f"eco3_map: {error}")
