#!/usr/bin/env python3
import re
import sys
from pathlib import Path

reports = Path(sys.argv[1])
modes = sys.argv[2:]
failed = False

for mode in modes:
    report = reports / f"3_timing_{mode}.txt"
    if not report.exists():
        print(f"FAIL placed slack {mode}: no report {report}")
        failed = True
        continue
    found = re.search(r"^wns_ps\s+(\S+)", report.read_text(), re.MULTILINE)
    if not found:
        print(f"FAIL placed slack {mode}: no wns_ps line in {report}")
        failed = True
        continue
    wns = float(found.group(1))
    verdict = "PASS" if wns >= 0 else "FAIL"
    failed = failed or wns < 0
    print(f"{verdict} placed slack {mode}: WNS {wns:.2f} ps")

sys.exit(1 if failed else 0)
