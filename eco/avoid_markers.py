#!/usr/bin/env python3
# =====================================================================
# avoid_markers.py  blocked places from new router markers
# =====================================================================
#
# avoid_markers.py LOG AVOID NETS
#
# Appends to AVOID a box 0.02 um larger than each new marker of the
# route log that touches a changed net, or 0.08 um larger where a box
# of an earlier round did not keep the router away, and fails if no
# marker touches a changed net.

import os
import re
import sys

MARGIN = 0.02
REPEAT = 0.08

log, avoid, nets_file = sys.argv[1:4]
changed = {line.strip() for line in open(nets_file) if line.strip()}
marker = re.compile(r"^WMP eco route: new marker: [^,]+, (.*), \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")
earlier = [line.split() for line in open(avoid) if line.strip()] if os.path.exists(avoid) else []


def blocked(layer, x, y):
    return any(box[0] == layer and float(box[1]) <= x <= float(box[3]) and float(box[2]) <= y <= float(box[4])
               for box in earlier)


boxes = []
for line in open(log):
    match = marker.match(line)
    if not match:
        continue
    names = {name.replace("\\\\", "").replace("\\", "") for name in re.findall(r"net:([^\s{}]+)", match.group(1))}
    if not names & changed:
        continue
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    margin = REPEAT if blocked(match.group(6), (x1 + x2) / 2, (y1 + y2) / 2) else MARGIN
    boxes.append(f"{match.group(6)} {x1 - margin:.4f} {y1 - margin:.4f} {x2 + margin:.4f} {y2 + margin:.4f}")
if not boxes:
    sys.exit(f"avoid_markers: no new marker on a changed net in {log}")
with open(avoid, "a") as out:
    out.write("\n".join(boxes) + "\n")
print(f"avoid_markers: {len(boxes)} places added to {avoid}")
