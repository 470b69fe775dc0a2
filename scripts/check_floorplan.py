#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

KEEP_OUT_UM = 14.0
MODES = ("func", "capture", "mbist", "shift")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]

# Pin edge of each interface, by port name pattern.
PIN_EDGES = [
    ("core*", "west"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("axi_*", "east"),
    ("inv_*", "east"),
    ("apb_*", "south"),
    ("pclk", "south"),
    ("presetn", "south"),
    ("tck", "south"),
    ("tms", "south"),
    ("tdi", "south"),
    ("tdo", "south"),
    ("trst_n", "south"),
    ("scan_*", "south"),
]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, pin = words[1], None
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.setdefault(name, set()).add(pin)
            elif name and words[:2] == ["END", name]:
                name = None
    return outputs


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x) / units, "y": int(y) / units, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components.append({"name": name, "master": None, "status": "UNPLACED"})
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise ValueError("no PINS section")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        pins.append({"name": name.group(1).replace("\\", ""),
                     "direction": direction.group(1) if direction else None,
                     "layer": layer.group(1) if layer else None,
                     "x": int(place.group(1)) / units if place else None,
                     "y": int(place.group(2)) / units if place else None,
                     "use": use.group(1) if use else "SIGNAL"})
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", nets.group(1))) if nets else set()
    connections = {}
    for entry in nets.group(1).split(";") if nets else []:
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        name = re.search(r"-\s+(\S+)", head)
        if name:
            connections[name.group(1).replace("\\", "")] = [
                (component.replace("\\", ""), pin.replace("\\", ""))
                for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    special_layers = {}
    if special:
        for entry in special.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                special_layers[name.group(1)] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return {"die": die, "components": components, "pins": pins,
            "routed_layers": routed_layers, "special_layers": special_layers, "connections": connections}


def read_key_values(path):
    values = {}
    extra = []
    for line in open(path):
        words = line.split(None, 1)
        if len(words) == 2:
            if words[0] in values:
                extra.append((words[0], words[1].strip()))
            else:
                values[words[0]] = words[1].strip()
    return values, extra


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--def", dest="def_file", help="placed DEF, default FLOW_DIR/3_place.def")
    args = parser.parse_args()
    results = Results()

    settings = read_make_settings(args.config)
    try:
        sizes = read_lef_sizes(args.lef)
        outputs = read_lef_outputs(args.lef)
    except OSError as error:
        results.check("lef", False, str(error))
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    def_file = args.def_file or os.path.join(args.flow_dir, "3_place.def")
    try:
        layout = read_def(def_file)
    except (OSError, ValueError, AttributeError) as error:
        results.check("def", False, f"{def_file} cannot be read: {error}")
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    # DATABASE REPORT
    database = {}
    database_file = os.path.join(args.flow_dir, "reports", "3_database.txt")
    try:
        database, _ = read_key_values(database_file)
    except OSError as error:
        results.check("database report", False, str(error))
    for key, expected in (("unconnected_supply_pins", "0"), ("grid_VDD", "connected"), ("grid_VSS", "connected"),
                          ("placement", "legal"), ("illegal_macros", "0")):
        value = database.get(key)
        results.check(f"database {key}", value == expected, f"{value} (expected {expected})" if value else "missing from the report")
    core = None
    if "core" in database:
        core = [float(v) for v in database["core"].split()]
    results.check("core outline", core is not None and len(core) == 4, f"{core}")
    if not core or len(core) != 4:
        print(f"{results.passed} passed, {results.failed} failed")
        return 1
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # OUTLINE AND UTILIZATION
    aspect = core_width / core_height
    target_aspect = float(settings["CORE_ASPECT_RATIO"])
    results.check("aspect ratio", abs(aspect / target_aspect - 1) <= 0.01 and core_width > core_height,
                  f"{core_width:.2f} x {core_height:.2f} um, {aspect:.3f} against {target_aspect}")
    if settings.get("CORE_WIDTH"):
        frozen = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
        results.check("frozen outline", abs(core_width - frozen[0]) < 0.001 and abs(core_height - frozen[1]) < 0.001,
                      f"core {core_width:.3f} x {core_height:.3f} um against {frozen[0]:.3f} x {frozen[1]:.3f}")
    placed = [c for c in layout["components"] if c["master"]]
    unknown = sorted({c["master"] for c in placed if c["master"] not in sizes})
    results.check("masters known", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:5]}")
    unplaced = [c["name"] for c in layout["components"] if c["status"] == "UNPLACED"]
    results.check("all placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")
    macros = [c for c in placed if c["master"].startswith("fakeram")]
    cells = [c for c in placed if not c["master"].startswith("fakeram") and c["master"] in sizes]
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    utilization = 100.0 * (macro_area + cell_area) / (core_width * core_height)
    start = float(settings["CORE_UTILIZATION"])
    ceiling = start + float(settings["UTILIZATION_GROWTH"])
    results.check("utilization", start - 1.0 <= utilization <= ceiling,
                  f"{utilization:.1f}% of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
                  f"allowed {start - 1.0:.0f} to {ceiling:.0f}%")
    results.check("macro count", len(macros) == 26, f"{len(macros)} macros")

    # MACROS
    bad_orient = [f"{m['name']} {m['orient']}" for m in macros if m["orient"] not in ("N", "FN")]
    results.check("macro orientation", not bad_orient, "all R0 or MY" if not bad_orient else f"not R0 or MY: {bad_orient}")
    bad_status = [m["name"] for m in macros if m["status"] not in ("FIXED", "FIRM", "COVER")]
    results.check("macros fixed", not bad_status, f"{len(bad_status)} macros free to move {bad_status[:3]}")
    # Each side of a macro is flush with the core edge or a neighbour (less
    # than a row apart), or at least 14 um from the nearest, so no short rows
    # are left without taps. Boxes are in nanometres, to compare exactly.
    def box_of(component):
        width, height = sizes[component["master"]]
        x, y = round(component["x"] * 1000), round(component["y"] * 1000)
        return (x, y, x + round(width * 1000), y + round(height * 1000))

    core_nm = [round(v * 1000) for v in core]
    row_nm = 270
    boxes = {m["name"]: box_of(m) for m in macros}
    gap_faults = []
    for name, box in boxes.items():
        others = [b for n, b in boxes.items() if n != name]
        sides = {
            "west": [box[0] - core_nm[0]] + [box[0] - b[2] for b in others if b[2] <= box[0] and b[1] < box[3] and box[1] < b[3]],
            "east": [core_nm[2] - box[2]] + [b[0] - box[2] for b in others if b[0] >= box[2] and b[1] < box[3] and box[1] < b[3]],
            "south": [box[1] - core_nm[1]] + [box[1] - b[3] for b in others if b[3] <= box[1] and b[0] < box[2] and box[0] < b[2]],
            "north": [core_nm[3] - box[3]] + [b[1] - box[3] for b in others if b[1] >= box[3] and b[0] < box[2] and box[0] < b[2]],
        }
        for side, gaps in sides.items():
            gap = min(gaps)
            if gap < 0 or row_nm <= gap < KEEP_OUT_UM * 1000:
                gap_faults.append(f"{name} {side} {gap / 1000:.3f} um")
    results.check("macro keep-outs", not gap_faults,
                  "every macro side flush or at least 14 um from the core edge and other macros" if not gap_faults
                  else "; ".join(gap_faults[:6]))
    overlaps = [f"{a} {b}" for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    results.check("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:3]}")
    halo = round(float(settings["MACRO_PLACE_HALO"]) * 1000)
    intruders = []
    for c in cells:
        cell_box = box_of(c)
        for name, box in boxes.items():
            if overlap(cell_box, (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)):
                intruders.append(f"{c['name']} in {name}")
                break
    results.check("macro halos", not intruders, f"{len(intruders)} cells within {halo / 1000} um of a macro {intruders[:3]}")

    # PINS
    die = layout["die"]
    signal_pins = [p for p in layout["pins"] if p["use"] not in ("POWER", "GROUND")]
    unplaced_pins = [p["name"] for p in signal_pins if p["x"] is None]
    results.check("pins placed", not unplaced_pins, f"{len(unplaced_pins)} unplaced {unplaced_pins[:5]}")

    def edge_of(pin):
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    wrong = []
    unassigned = []
    for pin in signal_pins:
        if pin["x"] is None:
            continue
        base = pin["name"].split("[")[0]
        expected = next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatch(base, pattern)), None)
        if expected is None:
            unassigned.append(pin["name"])
        elif edge_of(pin) != expected:
            wrong.append(f"{pin['name']} on {edge_of(pin)}, not {expected}")
    results.check("pin sides", not wrong and not unassigned,
                  f"{len(signal_pins)} pins" if not wrong and not unassigned else "; ".join((wrong + unassigned)[:6]))

    def mean_y(pattern):
        ys = [p["y"] for p in signal_pins if p["y"] is not None and fnmatch.fnmatch(p["name"].split("[")[0], pattern)]
        return sum(ys) / len(ys) if ys else None

    core_y = [mean_y(f"core{n}_*") for n in range(4)]
    clock_y = mean_y("clk")
    ordered = None not in core_y and clock_y is not None and core_y[0] > core_y[1] > clock_y > core_y[2] > core_y[3]
    results.check("core port order", ordered,
                  "core 0 to 3 from north to south, clk between cores 1 and 2" if ordered else f"mean y {core_y}, clk {clock_y}")
    south_macros = [box for box in boxes.values() if box[1] - core_nm[1] < row_nm]
    blocked = [p["name"] for p in signal_pins if p["x"] is not None and edge_of(p) == "south"
               and any(box[0] <= p["x"] * 1000 <= box[2] for box in south_macros)]
    results.check("south pins between macros", not blocked, f"{len(blocked)} pins under a macro {blocked[:5]}")

    # ROUTING LAYERS
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    layer_ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    results.check("signal routing layers", layer_ok and high == "M7", f"settings {low} to {high}")
    pin_layers = sorted({p["layer"] for p in signal_pins if p["layer"]})
    results.check("pin layers", all(layer in SIGNAL_LAYERS for layer in pin_layers), f"{pin_layers}")
    signal_above = sorted(layer for layer in layout["routed_layers"] if layer not in SIGNAL_LAYERS)
    results.check("signal wires", not signal_above, f"signal wiring on {signal_above}" if signal_above else "none above M7")
    # Straps are read from the placed DEF, since the grid script may build them in loops.
    missing = [f"{net} {layer}" for net in ("VDD", "VSS") for layer in SUPPLY_ONLY_LAYERS
               if layer not in layout["special_layers"].get(net, set())]
    results.check("supply straps on M8 and M9", not missing, f"missing {missing}" if missing else "VDD and VSS on both")
    special_nets = {name for name, layers in layout["special_layers"].items() if layers & set(SUPPLY_ONLY_LAYERS)}
    supply_on_top = {"VDD", "VSS"} <= special_nets and special_nets <= {"VDD", "VSS"}
    results.check("M8 and M9 supply only", supply_on_top, f"nets on M8 and M9: {sorted(special_nets)}")

    # SCAN CHAINS
    chains_file = os.path.join(args.flow_dir, "scan_chains.json")
    try:
        chains = json.load(open(chains_file))["chains"]
    except (OSError, ValueError, KeyError) as error:
        results.check("scan chains", False, f"{chains_file}: {error}")
        chains = []
    if chains:
        expected_chains = int(settings["SCAN_CHAINS"])
        results.check("chain count", len(chains) == expected_chains, f"{len(chains)} chains, {expected_chains} wanted")
        lengths = [c["length"] for c in chains]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        results.check("chain balance", spread <= 0.01, f"{min(lengths)} to {max(lengths)} flops, {100 * spread:.2f}%")
        # Spare flops are left out by their connections, not their names: D,
        # SI and SE all on nets whose one driver is a tie cell, and QN on no
        # net or on one with no other terminal.
        masters = {c["name"]: c["master"] for c in layout["components"]}
        inputs = {p["name"] for p in layout["pins"] if p["direction"] == "INPUT"}
        pin_nets = {terminal: net for net, terminals in layout["connections"].items() for terminal in terminals}

        def tie_driven(net):
            drivers = [(component, pin) for component, pin in layout["connections"].get(net, [])
                       if (component == "PIN" and pin in inputs)
                       or pin in outputs.get(masters.get(component), ())]
            if len(drivers) != 1 or drivers[0][0] == "PIN":
                return False
            master = masters[drivers[0][0]]
            return (master.startswith("TIELO") and drivers[0][1] == "L") or (master.startswith("TIEHI") and drivers[0][1] == "H")

        chained = {cell["name"] for chain in chains for cell in chain["cells"]}
        scan_cells = [c["name"] for c in cells if c["master"].startswith("SDFH")]
        def unloaded(net):
            return net is None or len(layout["connections"].get(net, [])) <= 1

        held = [name for name in scan_cells if name not in chained
                and all(tie_driven(pin_nets.get((name, pin))) for pin in ("D", "SI", "SE"))
                and unloaded(pin_nets.get((name, "QN")))]
        loose = sorted(set(scan_cells) - chained - set(held))
        scan_flops = len(scan_cells) - len(held)
        async_patterns = settings.get("ASYNC_FLOPS", "").split()
        plain = [c["name"] for c in cells if c["master"].startswith("DFF") and not c["master"].startswith("DFFASR")]
        stray_async = [c["name"] for c in cells if c["master"].startswith("DFFASR")
                       and not any(fnmatch.fnmatch(c["name"], pattern) for pattern in async_patterns)]
        results.check("flops off the chains", not plain and not stray_async,
                      "only the reset synchronizers and the TAP" if not plain and not stray_async
                      else f"{len(plain)} flops without scan {plain[:3]}, {len(stray_async)} stray clears {stray_async[:3]}")
        results.check("every scan flop on a chain", sum(lengths) == scan_flops and not loose,
                      f"{sum(lengths)} on chains, {scan_flops} SDFH placed, {len(held)} spare flops held by tie cells"
                      + (f", {len(loose)} off the chains {loose[:3]}" if loose else ""))
        if held:
            print(f"NOTE spare flops held by tie cells: {', '.join(sorted(held)[:4])}{', ...' if len(held) > 4 else ''}")
        missing_lockups = []
        extra_lockups = []
        wrong_clock = []
        sync_ends = []
        sync_patterns = settings.get("SCAN_SYNC_FIRST", "").split()
        for chain in chains:
            after = {lockup["after"] for lockup in chain["lockups"]}
            changes = set()
            for previous, cell in zip(chain["cells"], chain["cells"][1:]):
                if previous["clock"] != cell["clock"]:
                    changes.add(previous["name"])
            missing_lockups += [f"chain {chain['index']} after {name}" for name in sorted(changes - after)]
            extra_lockups += [f"chain {chain['index']} after {name}" for name in sorted(after - changes)]
            wrong_clock += [f"chain {chain['index']} {cell['name']} on {cell['clock']}" for cell in chain["cells"]
                            if cell["clock"] not in ("clk", "pclk")]
            last = chain["cells"][-1]["name"] if chain["cells"] else ""
            if any(fnmatch.fnmatch(last, pattern) for pattern in sync_patterns):
                sync_ends.append(f"chain {chain['index']} ends on {last}")
        lockup_count = sum(len(c["lockups"]) for c in chains)
        results.check("lockups at clock changes", not missing_lockups and not extra_lockups,
                      f"{lockup_count} lockups" if not missing_lockups and not extra_lockups
                      else "; ".join((["missing " + m for m in missing_lockups] + ["needless " + e for e in extra_lockups])[:6]))
        results.check("chain clocks", not wrong_clock, "clk and pclk only" if not wrong_clock else "; ".join(wrong_clock[:4]))
        results.check("chain ends", not sync_ends, "no chain ends on a synchronizer's first stage" if not sync_ends else "; ".join(sync_ends))

    # TIMER REPORTS
    for mode in MODES:
        path = os.path.join(args.flow_dir, "reports", f"3_timing_{mode}.txt")
        try:
            values, _ = read_key_values(path)
        except OSError as error:
            results.check(f"timing {mode}", False, str(error))
            continue
        unmatched = values.get("unmatched_queries")
        results.check(f"constraints match {mode}", unmatched == "0", f"{unmatched} queries matched nothing" if unmatched else "missing")
        constrained = values.get("unconstrained_clean")
        results.check(f"endpoints constrained {mode}", constrained == "1", "clean" if constrained == "1" else f"{constrained}")
        setup = values.get("setup_check_clean")
        results.check(f"timing setup {mode}", setup == "1", "clean" if setup == "1" else f"{setup}")
        if "wns_ps" in values:
            print(f"NOTE timing {mode}: WNS {values['wns_ps']} ps, TNS {values.get('tns_ps')} ps, {values.get('clocks', '')} clocks")

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
