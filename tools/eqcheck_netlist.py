#!/usr/bin/env python3
import re
import sys

# A copy of the netlist without the scan outputs, which the reference lacks,
# and without the tap cells, which have no function.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# A spare flop that a metal-only change put to use keeps its spare name in
# the layout. The checker gets the register's name from a file of pairs, so
# that it pairs the flop with the register that the reference names.
if len(sys.argv) > 3:
    for line in open(sys.argv[3]):
        if not line.strip():
            continue
        spare, register = line.split()
        text, count = re.subn(rf"(\s){re.escape(spare)}(\s*\()",
                              lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"{source}: {count} instances named {spare}")
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = text[header_end:]
body, count = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", body)
if count != 1:
    sys.exit(f"{source}: no declaration of output scan_out")
body = re.sub(r"\n\s*TAPCELL_\w+\s+\S+\s*\(\s*\);", "", body)
open(target, "w").write(header + body)
