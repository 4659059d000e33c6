# ------------------------------------------------------------------------------
# footprint_pin_moved.py
# Bad views with pin done one Metal3 track north
# ------------------------------------------------------------------------------

import csv
import os
import re
import sys

views, copy = sys.argv[1:3]

# One Metal3 track of flow/make_tracks.tcl, moved in the LEF and the pin map alike
track = 0.42

# LEF
with open(os.path.join(views, "trk.lef")) as source:
    text = source.read()
pin = re.search(r"^  PIN done\n.*?^        RECT  (\S+) (\S+) (\S+) (\S+) ;$", text, re.M | re.S)
if not pin:
    sys.exit("footprint_pin_moved: no rectangle of pin done")

x1, y1, x2, y2 = (float(value) for value in pin.groups())
moved = " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in (x1, y1 + track, x2, y2 + track))
with open(os.path.join(copy, "trk.lef"), "w") as target:
    target.write(text[:pin.start(1)] + moved + text[pin.end(4):])

# Pin map
with open(os.path.join(views, "trk_pins.csv"), newline="") as source:
    rows = list(csv.DictReader(source))
    columns = list(rows[0])
for row in rows:
    if row["pin"] == "done":
        row["y_um"] = f"{float(row['y_um']) + track:.3f}"
with open(os.path.join(copy, "trk_pins.csv"), "w", newline="") as target:
    writer = csv.DictWriter(target, fieldnames=columns)
    writer.writeheader()
    writer.writerows(rows)

print(f"footprint_pin_moved: moved done to Metal3 RECT {moved}")
