# Distance of every column register from its slot after detailed placement; fails above 1 um.
# Run with openroad -python. Environment: BUILD_DIR (holds columns.csv from the column placement),
# INPUT (.odb), REPORT (written when every register is within the limit).

import csv
import math
import os
import re
from collections import defaultdict

import openroad

limit = 1.0

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

with open(os.path.join(os.environ["BUILD_DIR"], "columns.csv")) as file:
    slots = list(csv.DictReader(file))
if not slots:
    raise SystemExit("columns.csv lists no slots")

worst = defaultdict(float)
lines = []
failures = 0
for slot in slots:
    inst = block.findInst(slot["instance"])
    if inst is None:
        raise SystemExit(f"{slot['instance']} is not in the placed design")
    if not inst.isPlaced():
        raise SystemExit(f"{slot['instance']} is not placed")
    x, y = inst.getLocation()
    distance = math.hypot(x / dbu - float(slot["x_um"]), y / dbu - float(slot["y_um"]))
    group = re.match(r"(.*?)(\[\d+\])?_reg$", slot["instance"].replace("\\", "")).group(1)
    worst[group] = max(worst[group], distance)
    if distance > limit:
        failures += 1
        lines.append(f"{slot['instance']}: {distance:.3f} um from its slot")

lines += [f"{group:55s} {distance:.3f} um" for group, distance in sorted(worst.items())]
lines.append(f"{len(slots)} column registers in {len(worst)} columns, worst {max(worst.values()):.3f} um "
             f"from its slot, limit {limit} um")
print("\n".join(lines))
if failures:
    raise SystemExit(f"{failures} column registers are more than {limit} um from their slots")
with open(os.environ["REPORT"], "w") as file:
    file.write("\n".join(lines) + "\n")
