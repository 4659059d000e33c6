#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# open_nets.py
# Nets that sign-off's extraction found open
# ------------------------------------------------------------------------------

import json
import re
import sys

report = json.load(open(sys.argv[1]))
check = report["checks"].get("parasitics")
if check is None:
    sys.exit("open_nets: the report has no parasitics check")
if check["status"] == "pass":
    sys.exit(0)

# Only the partial-parasitics items can be mended by routing again, and only
# when the item names every net
nets = set()
for item in check["items"]:
    if item["status"] == "pass":
        continue
    match = re.fullmatch(r"(\d+) of \d+ loaded nets have no or partial parasitics \(unrouted or open\?\): (.+)",
                         item["text"])
    if not match:
        sys.exit(f"open_nets: cannot mend {item['name']}: {item['text']}")
    names = match.group(2).split(", ")
    if len(names) != int(match.group(1)) or any(" " in name for name in names):
        sys.exit(f"open_nets: {item['name']} does not name every open net: {item['text']}")
    nets.update(names)
print(" ".join(sorted(nets)))
