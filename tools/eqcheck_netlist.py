#!/usr/bin/env python3
import re
import sys

# A copy of the netlist without the scan outputs, which the reference lacks,
# and without the tap cells, which have no function.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = text[header_end:]
body, count = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", body)
if count != 1:
    sys.exit(f"{source}: no declaration of output scan_out")
body = re.sub(r"\n\s*TAPCELL_\w+\s+\S+\s*\(\s*\);", "", body)
open(target, "w").write(header + body)
