#!/usr/bin/env python3
import argparse
import json
import re
import sys

SOURCES = {
    "package": "rtl/ptw_pkg.sv",
    "top": "rtl/ptw_top.sv",
    "registers": "rtl/ptw_apb_regs.sv",
    "sequencer": "rtl/ptw_mbist.sv",
    "interface": "doc/interface.rst",
}


class DescriptionError(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise DescriptionError(f"cannot read {path}: {error.strerror}")


def literal(text):
    text = text.strip().replace("_", "")
    match = re.fullmatch(r"\d*'([bdh])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(2), {"b": 2, "d": 10, "h": 16}[match.group(1)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    return None


def localparams(text):
    found = {}
    pattern = r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);"
    for name, value in re.findall(pattern, text):
        number = literal(value)
        if number is not None:
            found[name] = number
    return found


def need(table, name, source):
    if name not in table:
        raise DescriptionError(f"{name} not found in {source}")
    return table[name]


# MACROS
def macros(package, top_text, sram_texts):
    offsets = sorted((value, name[len("FAIL_"):].lower()) for name, value in package.items()
                     if name.startswith("FAIL_"))
    total = need(package, "NUM_MACROS", SOURCES["package"])
    instances = {}
    for module, name in re.findall(r"^\s*(ptw_sram_\w+)\s+(u_\w+)\s*\(", top_text, re.M):
        match = re.fullmatch(r"u_(\w+)_(\d+)", name)
        if match:
            instances.setdefault(match.group(1), []).append((int(match.group(2)), name, module))
    rows = []
    for position, (offset, group) in enumerate(offsets):
        end = offsets[position + 1][0] if position + 1 < len(offsets) else total
        members = sorted(instances.get(group, []))
        if len(members) != end - offset:
            raise DescriptionError(f"fail bits {offset} to {end - 1} are for {end - offset} macros of {group}, "
                                   f"{SOURCES['top']} has {len(members)}")
        for bit, (index, name, module) in zip(range(offset, end), members):
            if module not in sram_texts:
                raise DescriptionError(f"no file for {module}")
            master = re.search(r"^\s*(fakeram\w+)\s+u_macro\b", sram_texts[module], re.M)
            if not master:
                raise DescriptionError(f"{module} instantiates no fakeram macro")
            size = re.fullmatch(r"fakeram7?_(\d+)x(\d+)", master.group(1))
            rows.append({"fail_bit": bit, "instance": f"{name}.u_macro", "master": master.group(1),
                         "words": int(size.group(1)), "bits": int(size.group(2))})
    if len(rows) != total:
        raise DescriptionError(f"{len(rows)} macros found, NUM_MACROS is {total}")
    return rows


def check_fail_order(rows, interface):
    line = re.search(r"^Fail bit order:(.*)$", interface, re.M)
    if not line:
        raise DescriptionError(f"{SOURCES['interface']} has no fail bit order")
    documented = {}
    for first, last, group, low, high in re.findall(r"(\d+) (?:to|and) (\d+) ``u_(\w+)_(\d+)\.\.(\d+)``", line.group(1)):
        for bit, index in zip(range(int(first), int(last) + 1), range(int(low), int(high) + 1)):
            documented[bit] = f"u_{group}_{index}.u_macro"
    generated = {row["fail_bit"]: row["instance"] for row in rows}
    if documented != generated:
        differ = sorted(bit for bit in set(documented) | set(generated) if documented.get(bit) != generated.get(bit))
        raise DescriptionError(f"fail bit order of {SOURCES['interface']} differs from the RTL at bits {differ}")


# MARCH ELEMENTS
def element_function(text, name, last):
    match = re.search(rf"function automatic logic {name}\(logic \[2:0\] element\);\s*return ([^;]+);", text)
    if not match:
        raise DescriptionError(f"{name} not found in {SOURCES['sequencer']}")
    expression = re.sub(r"\d+'d(\d+)", r"\1", match.group(1))
    expression = expression.replace("LAST_ELEMENT", str(last)).replace("||", " or ").replace("&&", " and ")
    if not re.fullmatch(r"[\w=!<> ]+", expression):
        raise DescriptionError(f"{name} is not a plain comparison: {match.group(1)}")
    return lambda element: bool(eval(expression, {}, {"element": element}))


def march(text):
    last = need(localparams(text), "LAST_ELEMENT", SOURCES["sequencer"])
    reads = element_function(text, "element_reads", last)
    writes = element_function(text, "element_writes", last)
    descends = element_function(text, "element_descends", last)
    read_value = element_function(text, "element_read_value", last)
    write_value = element_function(text, "element_write_value", last)
    elements = []
    for element in range(last + 1):
        operations = []
        if reads(element):
            operations.append(f"r{int(read_value(element))}")
        if writes(element):
            operations.append(f"w{int(write_value(element))}")
        elements.append({"element": element, "order": "down" if descends(element) else "up",
                         "operations": operations})
    comment = re.search(r"// MARCH ELEMENTS\s*\n\s*//(.*)", text)
    if comment:
        stated = [f"{order}({operations})" for order, operations in re.findall(r"\d+ (up|down)\(([^)]*)\)", comment.group(1))]
        derived = [f"{row['order']}({','.join(row['operations'])})" for row in elements]
        if stated != derived:
            raise DescriptionError(f"march elements {derived} differ from the comment {stated}")
    return elements


# REGISTERS AND INSTRUCTIONS
def register_rows(interface):
    rows = {}
    for offset, name, kind, reset, fields in re.findall(
            r"^(0x[0-9A-F]{3})\s+(\w+)\s+(RO|RW|WO|W1C)\s+(\S+)\s+(.*)$", interface, re.M):
        rows[name] = {"offset": int(offset, 16), "type": kind, "reset": reset, "fields": fields.strip()}
    return rows


def instruction_rows(interface):
    rows = {}
    for name, code, bits, meaning in re.findall(r"^([A-Z_]+)\s+([01]{4})\s+(\d+)\s+(.*)$", interface, re.M):
        rows[name] = {"code": int(code, 2), "dr_bits": int(bits), "meaning": meaning.strip()}
    return rows


def registers(apb_text, interface):
    addresses = localparams(apb_text)
    documented = register_rows(interface)
    rows = []
    for name in ("STATUS", "BIST_CTRL", "BIST_STATUS", "BIST_FAIL"):
        offset = need(addresses, f"ADDR_{name}", SOURCES["registers"])
        row = need(documented, name, SOURCES["interface"])
        if row["offset"] != offset:
            raise DescriptionError(f"{name} is at 0x{offset:03X} in the RTL and 0x{row['offset']:03X} in the interface")
        rows.append({"name": name, "offset": f"0x{offset:03X}", "type": row["type"], "fields": row["fields"]})
    return rows


def instructions(package, interface):
    documented = instruction_rows(interface)
    rows = []
    for name in ("IDCODE", "SCAN_MODE", "BIST_CTRL", "BIST_STATUS", "BYPASS"):
        code = need(package, f"IR_{name}", SOURCES["package"])
        row = need(documented, name, SOURCES["interface"])
        if row["code"] != code:
            raise DescriptionError(f"instruction {name} is {code:04b} in the RTL and {row['code']:04b} in the interface")
        rows.append({"name": name, "code": f"{code:04b}", "dr_bits": row["dr_bits"], "meaning": row["meaning"]})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--interface", default=SOURCES["interface"])
    parser.add_argument("--rtl-dir", default="rtl", help="the RTL of the release, a patched copy for an ECO")
    args = parser.parse_args()
    SOURCES["interface"] = args.interface
    for key in ("package", "top", "registers", "sequencer"):
        SOURCES[key] = SOURCES[key].replace("rtl/", args.rtl_dir.rstrip("/") + "/", 1)
    try:
        package = localparams(read(SOURCES["package"]))
        top_text = read(SOURCES["top"])
        modules = set(re.findall(r"^\s*(ptw_sram_\w+)\s+u_\w+\s*\(", top_text, re.M))
        sram_texts = {module: read(f"{args.rtl_dir.rstrip('/')}/{module}.sv") for module in modules}
        interface = read(SOURCES["interface"])
        sequencer = read(SOURCES["sequencer"])
        rows = macros(package, top_text, sram_texts)
        check_fail_order(rows, interface)
        description = {
            "generated_by": "scripts/bist_description.py from " + ", ".join(SOURCES.values()) + f" and {args.rtl_dir.rstrip('/')}/ptw_sram_*.sv",
            "algorithm": "March C-",
            "clock": "clk",
            "data_background": "solid: every bit of a word is written with the element's value",
            "elements": march(sequencer),
            "macros": rows,
            "apb_registers": registers(read(SOURCES["registers"]), interface),
            "tap": {"ir_bits": need(package, "IR_W", SOURCES["package"]),
                    "idcode": f"0x{need(package, 'IDCODE_VALUE', SOURCES['package']):08X}",
                    "instructions": instructions(package, interface)},
        }
    except DescriptionError as error:
        print(f"bist description: {error}")
        return 1
    with open(args.out, "w") as file:
        json.dump(description, file, indent=1)
        file.write("\n")
    print(f"bist description: {len(rows)} macros, {len(description['elements'])} march elements, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
