#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# CELL MODELS
MODULE = re.compile(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*"
    r"([\w\s,]*?)(?=;|\)|\binput\b|\boutput\b|\binout\b)")


def read_cell_ports(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for name, header, body in MODULE.findall(text):
            order = [pin.strip() for pin in header.split(",") if pin.strip()]
            outputs = set()
            for direction, names in DECLARATION.findall(header + ";" + body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if pin and direction == "output":
                        outputs.add(pin)
            order = [re.sub(r".*\s", "", pin) for pin in order]
            cells.setdefault(name, (order, outputs))
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.alias = {}
        tokens = TOKEN.findall(Path(path).read_text())
        self._parse(tokens)
        for name, (master, pins) in self.instances.items():
            outputs = cells.get(master, ((), None))[1]
            if outputs is None:
                raise NetlistError(f"no model for cell {master} of {name}")
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in outputs:
                        self.drivers[self.net(bit)].append((name, pin))
                    else:
                        self.loads[self.net(bit)].append((name, pin))

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def _parse(self, tokens):
        widths = {}
        position = 0
        count = len(tokens)
        statement = []
        while position < count:
            token = tokens[position]
            position += 1
            if token.startswith(("//", "/*")):
                continue
            if token != ";":
                statement.append(token)
                continue
            self._statement(statement, widths)
            statement = []

    def _statement(self, words, widths):
        if words and words[0] == "endmodule":
            words = words[1:]
        if not words:
            return
        head = words[0]
        if head == "module":
            self.module = words[1]
            return
        if head in ("input", "output", "inout", "wire"):
            msb = lsb = None
            rest = words[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                widths[name] = (msb, lsb)
                if head != "wire":
                    for bit in self._bits_of(name, widths):
                        self.ports[bit] = head
            return
        if head == "assign":
            equal = words.index("=")
            left = self._expression(words[1:equal], widths)
            right = self._expression(words[equal + 1:], widths)
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {' '.join(words)}")
            for target, source in zip(left, right):
                if self.net(target) != self.net(source):
                    self.alias[self.net(target)] = self.net(source)
            return
        # Instance pins
        master, name = head, words[1]
        if words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"unparsed statement near {master} {name}")
        pins = {}
        index = 3
        end = len(words) - 1
        while index < end:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                raise NetlistError(f"unparsed pin list of {name}")
            pin = words[index + 1]
            depth = 0
            start = index + 3
            index += 2
            while True:
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            pins[pin] = self._expression(words[start:index], widths)
            index += 1
        self.instances[self.clean(name)] = (master, pins)

    @staticmethod
    def clean(name):
        return name[1:] if name.startswith("\\") else name

    def _bits_of(self, name, widths):
        msb, lsb = widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _expression(self, words, widths):
        # Bits, most significant first
        if not words:
            return []
        if words[0] == "{":
            bits = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    bits += self._expression(part, widths)
                    part = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                part.append(word)
            return bits + self._expression(part, widths)
        if "'" in words[0]:
            size, value = words[0].split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(int(size), "0")
            else:
                text = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:].rjust(int(size), "0")
            return [f"1'b{bit}" for bit in text[-int(size):]]
        name = words[0]
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if len(words) != 1:
            raise NetlistError(f"unparsed connection {' '.join(words)}")
        return self._bits_of(name, widths)

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.net(bits[0])

    def reference(self, bit):
        if bit.startswith("\\"):
            return f"dut.{bit} "
        return f"dut.{bit}"


def kit_model_files(kit_dir):
    files = sorted(Path(kit_dir).glob("asap7sc7p5t_*.v"))
    empty = Path(kit_dir) / "empty.v"
    if not files or not empty.exists():
        raise NetlistError(f"no cell models in {kit_dir}")
    return [str(path) for path in files] + [str(empty)]


def write_cell_variants(netlist_path, kit_files, macro_files, output, generator):
    # The kit models only its RVT cells, so the LVT and SLVT ones get wrappers.
    cells = read_cell_ports(kit_files + macro_files)
    masters = set()
    for line in Path(netlist_path).read_text().splitlines():
        match = re.match(r"\s*(\w+_ASAP7_75t_(?:L|SL))\s", line)
        if match:
            masters.add(match.group(1))
    lines = [f"// Generated by {generator} from the kit's RVT models; do not edit.", "`timescale 1ns/10ps"]
    for master in sorted(masters):
        base = re.sub(r"_(L|SL)$", "_R", master)
        if base not in cells:
            raise NetlistError(f"no RVT model {base} for {master}")
        order, outputs = cells[base]
        lines.append(f"module {master} ({', '.join(order)});")
        for pin in order:
            lines.append(f"  {'output' if pin in outputs else 'input'} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in order)
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
    Path(output).write_text("\n".join(lines) + "\n")
    for master in masters:
        base = re.sub(r"_(L|SL)$", "_R", master)
        cells[master] = cells[base]
    return cells


# CHAIN TRACE
def is_repeater(master):
    return re.match(r"(BUF|INV|HB|CKINV)", master) is not None


def scan_loads(netlist, net, inverted, depth=0):
    if depth > 64:
        raise NetlistError(f"repeater loop at {net}")
    found = []
    if netlist.ports.get(net) == "output" and net.startswith("scan_out["):
        found.append(("port", net, inverted))
    for instance, pin in netlist.loads.get(net, []):
        master = netlist.instances[instance][0]
        if pin == "SI" and master.startswith("SDFH"):
            found.append(("flop", instance, inverted))
        elif pin == "D" and re.match(r"DLL|DHL", master):
            found.append(("lockup", instance, inverted))
        elif pin == "A" and is_repeater(master):
            output = netlist.pin_net(instance, "Y")
            if output is not None:
                flip = master.startswith(("INV", "CKINV"))
                found += scan_loads(netlist, output, inverted ^ flip, depth + 1)
    return found


def clock_root(netlist, instance):
    net = netlist.pin_net(instance, "CLK")
    for _ in range(32):
        if net is None:
            break
        if netlist.ports.get(net) == "input":
            return net
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            break
        cell = drivers[0][0]
        master = netlist.instances[cell][0]
        net = netlist.pin_net(cell, "CLK") if master.startswith("ICG") else netlist.pin_net(cell, "A")
    return "unknown"


def trace_chains(netlist, count):
    chains = []
    errors = []
    for chain in range(count):
        port = f"scan_in[{chain}]"
        record = {"index": chain, "flops": [], "clocks": [], "lockups": 0, "inversions": 0,
                  "polarity": None, "end": None, "error": None}
        chains.append(record)
        if netlist.ports.get(port) != "input":
            record["error"] = f"no input port {port}"
            errors.append(record["error"])
            continue
        loads = scan_loads(netlist, netlist.net(port), False)
        previous = port
        latch_pending = False
        while True:
            if len(loads) != 1:
                names = ", ".join(item[1] for item in loads[:4])
                record["error"] = f"chain {chain} after {previous}: {len(loads)} scan loads ({names})"
                break
            kind, name, inverted = loads[0]
            record["inversions"] += inverted
            if kind == "port":
                record["end"] = name
                break
            if kind == "lockup":
                record["lockups"] += 1
                latch_pending = True
                loads = scan_loads(netlist, netlist.pin_net(name, "Q"), False)
                previous = name
                continue
            if len(record["flops"]) > 200000:
                record["error"] = f"chain {chain} does not end"
                break
            clock = clock_root(netlist, name)
            if record["clocks"] and clock != record["clocks"][-1] and not latch_pending:
                record["error"] = f"chain {chain} passes from {record['clocks'][-1]} to {clock} at {name} with no lockup latch"
                break
            latch_pending = False
            record["flops"].append(name)
            record["clocks"].append(clock)
            # Each SDFH stores the complement of SI on QN.
            record["inversions"] += 1
            previous = name
            output = netlist.pin_net(name, "QN")
            if output is None:
                record["error"] = f"chain {chain} ends open at {name}"
                break
            loads = scan_loads(netlist, output, False)
        if record["error"] is None and record["end"] != f"scan_out[{chain}]":
            record["error"] = f"chain {chain} from {port} ends at {record['end']}"
        if record["error"]:
            errors.append(record["error"])
        record["polarity"] = record["inversions"] % 2
    return chains, errors


def tie_driven(netlist, net):
    if net is None or netlist.ports.get(net) == "input":
        return False
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        return False
    instance, pin = drivers[0]
    master = netlist.instances[instance][0]
    return (master.startswith("TIELO") and pin == "L") or (master.startswith("TIEHI") and pin == "H")


def unloaded(netlist, net):
    return net is None or (not netlist.loads.get(net) and netlist.ports.get(net) != "output")


# Spare flops are exempted by their connections, not their names: D, SI and
# SE all on tie cells and QN driving nothing. A used spare, whose SI was cut
# from its tie net or whose D or QN joined logic, and which was left off its
# chain, is loose.
def unchained_flops(netlist, chains):
    listed = {flop for chain in chains for flop in chain["flops"]}
    loose, held = [], []
    for name, (master, _) in sorted(netlist.instances.items()):
        if not master.startswith("SDFH") or name in listed:
            continue
        if (all(tie_driven(netlist, netlist.pin_net(name, pin)) for pin in ("D", "SI", "SE"))
                and unloaded(netlist, netlist.pin_net(name, "QN"))):
            held.append(name)
        else:
            loose.append(name)
    return loose, held


# SIMULATION RESULT
def simulation_status_note(status):
    return " (time-out)" if status == 124 else ""


def read_streams(path, count):
    test_mode = None
    streams = {}
    done = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "TEST_MODE" and len(words) == 2:
            test_mode = words[1]
        elif words[0] == "CHAIN" and len(words) == 4 and words[2] in ("IN", "OUT"):
            streams[(int(words[1]), words[2])] = words[3].lower()
        elif words[0] == "DONE":
            done = True
        else:
            raise NetlistError(f"unparsed line in {path}: {line}")
    if not done:
        raise NetlistError(f"{path} has no DONE line")
    for chain in range(count):
        for kind in ("IN", "OUT"):
            if (chain, kind) not in streams:
                raise NetlistError(f"{path} has no {kind} stream of chain {chain}")
    return test_mode, streams


def measure(stream_in, stream_out, window):
    # The output sampled after edge s holds the input of edge s + 1 - L.
    found = []
    cycles = len(stream_out)
    for length in range(1, cycles - window + 2):
        first = length - 1
        observed = stream_out[first:]
        sent = stream_in[:cycles - first]
        for polarity in (0, 1):
            expected = sent if polarity == 0 else sent.translate(str.maketrans("01", "10"))
            if observed == expected:
                found.append((length, polarity))
    return found


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--kit-models")
    parser.add_argument("--macro-models", nargs="+", default=[])
    parser.add_argument("--sources", nargs="+", default=[], help="packages before the netlist")
    parser.add_argument("--bench")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--description", help="the flow's chain description, if any")
    parser.add_argument("--window", type=int, default=128)
    parser.add_argument("--spread", type=float, default=1.0, help="percent")
    parser.add_argument("--simulation-status", type=int)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.step == "prepare":
        return prepare(arguments, work)
    return check(arguments, work)


def prepare(arguments, work):
    for name in ("netlist", "kit_models", "bench"):
        if getattr(arguments, name) is None:
            raise NetlistError(f"prepare needs --{name.replace('_', '-')}")
    (work / "streams.txt").unlink(missing_ok=True)
    kit_files = kit_model_files(arguments.kit_models)
    variants = work / "cell_variants.v"
    cells = write_cell_variants(arguments.netlist, kit_files, arguments.macro_models, variants,
                                "scripts/scan_shift.py")
    netlist = Netlist(arguments.netlist, cells)

    # Trace
    chains, errors = trace_chains(netlist, arguments.chains)
    loose, held = unchained_flops(netlist, chains)
    lengths = [len(chain["flops"]) for chain in chains]
    trace = {"generated_by": "scripts/scan_shift.py prepare", "netlist": arguments.netlist,
             "chains": [{key: chain[key] for key in ("index", "end", "lockups", "polarity", "error")}
                        | {"length": len(chain["flops"]), "first": chain["flops"][:1],
                           "last": chain["flops"][-1:]} for chain in chains],
             "unchained": loose, "held_by_ties": held, "errors": errors}
    (work / "trace.json").write_text(json.dumps(trace, indent=1) + "\n")

    # Simulation inputs
    shift_cycles = max(lengths + [1]) + arguments.window + 8
    files = kit_files + [str(variants)] + arguments.sources + arguments.macro_models
    files += [arguments.netlist, arguments.bench]
    (work / "files.f").write_text("\n".join(files) + "\n")
    (work / "shift_cycles").write_text(f"{shift_cycles}\n")
    print(f"TRACE {arguments.netlist}: {sum(lengths)} flops on {len(chains)} chains, "
          f"{len(loose)} scan flops on none, {len(held)} spare flops held by tie cells, {len(errors)} faults")
    for error in errors:
        print(f"TRACE FAULT {error}")
    # Trace faults fail only in the check step, so that the simulation still
    # shows what the chains do.
    return 0


def check(arguments, work):
    # Trace
    trace = json.loads((work / "trace.json").read_text())
    failures = list(trace["errors"])
    held = trace["held_by_ties"]
    print(f"SPARES {len(held)} spare flops held by tie cells, off the chains"
          + (f": {', '.join(held[:4])}{', ...' if len(held) > 4 else ''}" if held else ""))
    if trace["unchained"]:
        failures.append(f"{len(trace['unchained'])} scan flops on no chain, such as {trace['unchained'][0]}")

    # Flow's description
    described = {}
    if arguments.description and Path(arguments.description).exists():
        for chain in json.loads(Path(arguments.description).read_text())["chains"]:
            described[int(chain["index"])] = (int(chain["length"]), int(chain["inversions"]) % 2)
        print(f"CHAINS described in {arguments.description}")
    else:
        print("CHAINS no chain description from the flow; lengths come from the netlist trace alone")

    # Simulation
    status = arguments.simulation_status
    if status is None or status != 0:
        print(f"SCAN SHIFT FAIL the simulation exited {status}{simulation_status_note(status)}, "
              f"see {work / 'simulation.log'}")
        return 1
    test_mode, streams = read_streams(work / "streams.txt", arguments.chains)
    if test_mode != "1":
        failures.append(f"test mode read back through the TAP as {test_mode}, not 1")

    # Chains
    print(f"{'chain':>5} {'traced':>7} {'shifted':>7} {'polarity':>9}  result")
    measured = []
    for record in trace["chains"]:
        chain = record["index"]
        found = measure(streams[(chain, "IN")], streams[(chain, "OUT")], arguments.window)
        traced = record["length"] if record["error"] is None else None
        problems = []
        if len(found) != 1:
            problems.append("output never repeats the input" if not found else f"{len(found)} matches")
            length, polarity = None, None
            for other in range(arguments.chains):
                for other_length, _ in measure(streams[(other, "IN")], streams[(chain, "OUT")], arguments.window):
                    if other != chain:
                        problems.append(f"output repeats scan_in[{other}] after {other_length}")
        else:
            length, polarity = found[0]
            measured.append(length)
            if traced is not None and length != traced:
                problems.append(f"shifted length differs from the trace ({traced})")
            if record["error"] is None and polarity != record["polarity"]:
                problems.append("polarity differs from the trace")
            if chain in described and described[chain] != (length, polarity):
                problems.append(f"description gives length {described[chain][0]}, polarity {described[chain][1]}")
        if arguments.description and Path(arguments.description).exists() and chain not in described:
            problems.append("not in the chain description")
        if record["error"] is not None:
            problems.append("trace fault")
        shown_polarity = "-" if polarity is None else ("inverted" if polarity else "true")
        print(f"{chain:>5} {traced if traced is not None else '-':>7} "
              f"{length if length is not None else '-':>7} {shown_polarity:>9}  "
              f"{'ok' if not problems else '; '.join(problems)}")
        failures += [f"chain {chain}: {problem}" for problem in problems]

    # Balance
    if measured:
        shortest, longest = min(measured), max(measured)
        spread = 100.0 * (longest - shortest) / longest
        print(f"LENGTHS {shortest} to {longest}, spread {spread:.2f}% (limit {arguments.spread}%)")
        if spread > arguments.spread:
            failures.append(f"chain lengths spread {spread:.2f}%")
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    print("SCAN SHIFT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"SCAN SHIFT FAIL {error}")
        sys.exit(1)
