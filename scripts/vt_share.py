# SLVT share of a placed level's cells, taps and macros aside, at most 35%.
# Run with openroad -python. Environment: INPUT (.odb), REPORT (written when the share is within the limit).

import os
import re
from collections import Counter

import openroad

limit = 35.0

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["INPUT"])

flavors = Counter()
for inst in design.getBlock().getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_WELLTAP" or master.isBlock():
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master.getName())
    if not match:
        raise SystemExit(f"{inst.getName()}: no threshold flavour in {master.getName()}")
    flavors[match.group(1)] += 1

total = sum(flavors.values())
if not total:
    raise SystemExit("no cells")
lines = [f"{name:5s} {flavors[tag]:7d} {100 * flavors[tag] / total:5.1f}%"
         for name, tag in (("LVT", "L"), ("RVT", "R"), ("SLVT", "SL"), ("SRAM", "SRAM")) if flavors[tag]]
share = 100 * flavors["SL"] / total
lines.append(f"SLVT share {share:.1f}% of {total} cells, limit {limit:.0f}%")
print("\n".join(lines))
if share > limit:
    raise SystemExit(f"SLVT share {share:.1f}% is over {limit:.0f}%")
with open(os.environ["REPORT"], "w") as file:
    file.write("\n".join(lines) + "\n")
