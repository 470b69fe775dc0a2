#!/usr/bin/env python3
"""Changed compare points from the equivalence checker's report of a point sweep."""

import json
import re
import sys

report = json.load(open(sys.argv[1]))
if report.get("verdict") == "EQUIVALENT":
    sys.exit("eqcheck_points: the netlists are equivalent, so the ECO changes nothing")
reasons = report.get("reasons", [])
if len(reasons) != 1 or reasons[0].get("code") != "points-left":
    sys.exit(f"eqcheck_points: the sweep did not end with a list of points: {reasons}")
detail = reasons[0].get("detail", "")
match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", detail)
if not match:
    sys.exit(f"eqcheck_points: unread detail: {detail}")
differ, undecided = int(match.group(1)), int(match.group(2))
if undecided:
    sys.exit(f"eqcheck_points: {undecided} points are not decided")
objects = reasons[0].get("objects", [])
if len(objects) != differ or reasons[0].get("objects_count") != differ:
    sys.exit(f"eqcheck_points: {differ} points differ but {len(objects)} are listed")
for item in objects:
    kind, _, point = item.partition(" ")
    if kind != "differs" or not point:
        sys.exit(f"eqcheck_points: unread point: {item}")
    print(point)
