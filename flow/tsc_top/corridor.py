# Vertical routing demand across the corridor after global routing, at tile 0's bank and at the corridor's foot
# Run with openroad -python. Environment: INPUT (.odb with route guides), TOP_SUMMARY, CONGESTION (the
# router's report of overflowing cells), REPORT.

import json
import os
import re
import sys

from openroad import Design, Tech

VERTICAL = ("M3", "M5", "M7")
LIMIT = 0.60

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(os.environ["TOP_SUMMARY"]) as source:
    plan = json.load(source)

tile = block.findInst(plan["tiles"]["0"][0])
bank = block.findInst(plan["banks"]["0"][0])
if tile is None or bank is None:
    sys.exit("corridor: tile 0 or its bank is missing")
west = block.getDieArea().xMin()
east = tile.getBBox().xMin()
corner_top = int(round(plan["quarter_um"][1] * dbu))
cuts = {
    "beside bank 0": (bank.getBBox().yMin() + bank.getBBox().yMax()) // 2,
    "corridor foot": (corner_top + min(bank.getBBox().yMin(), tile.getBBox().yMin())) // 2,
}


def blocked_spans(layer_name, y):
    spans = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if not inst.getMaster().isBlock() or not box.yMin() <= y <= box.yMax():
            continue
        for obstruction in inst.getMaster().getObstructions():
            if obstruction.getTechLayer() is not None and obstruction.getTechLayer().getName() == layer_name:
                spans.append((box.xMin(), box.xMax()))
                break
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == layer_name \
                        and shape.yMin() <= y <= shape.yMax() and shape.yMax() - shape.yMin() > shape.xMax() - shape.xMin():
                    spacing = shape.getTechLayer().getSpacing()
                    spans.append((shape.xMin() - spacing, shape.xMax() + spacing))
    return spans


def free_tracks(layer_name, y):
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    spans = blocked_spans(layer_name, y)
    return sum(1 for x in grid.getGridX() if west <= x <= east and not any(low <= x <= high for low, high in spans))


def crossing_nets(layer_name, y):
    nets = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            if guide.getLayer().getName() == layer_name and box.yMin() < y < box.yMax() \
                    and box.xMax() > west and box.xMin() < east:
                nets.add(net.getName())
                break
    return len(nets)


lines = [f"{os.path.basename(os.environ['INPUT'])}: vertical route guides across the corridor, "
         f"{(east - west) / dbu:.3f} um wide", ""]
lines.append(f"{'cut':<16}{'y um':>9}" + "".join(f"{name + ' nets/tracks':>20}" for name in VERTICAL)
             + f"{'total':>16}{'use':>7}")
worst = 0.0
for label, y in cuts.items():
    used = {name: crossing_nets(name, y) for name in VERTICAL}
    tracks = {name: free_tracks(name, y) for name in VERTICAL}
    share = sum(used.values()) / max(sum(tracks.values()), 1)
    worst = max(worst, share)
    lines.append(f"{label:<16}{y / dbu:>9.2f}" + "".join(f"{used[n]:>11} / {tracks[n]:<6}" for n in VERTICAL)
                 + f"{sum(used.values()):>7} / {sum(tracks.values()):<6}{100 * share:>6.1f}%")
# Overflow left by the router, by region
with open(os.environ["CONGESTION"]) as source:
    markers = re.findall(r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)",
                         source.read(), re.S)
corner_right = plan["quarter_um"][0]
corner_top_um = plan["quarter_um"][1]
regions = {}
for direction, overflow, x, y in markers:
    x, y = float(x), float(y)
    if y >= corner_top_um:
        region = "corridor" if x < east / dbu else "over tiles 0 to 3"
    elif x < corner_right:
        region = "corner"
    else:
        region = "southeast leg"
    regions.setdefault(region, {"Horizontal": 0, "Vertical": 0})[direction] += int(overflow)
lines.append("")
lines.append(f"{'overflow left':<20}{'horizontal':>12}{'vertical':>10}")
for region in ("corridor", "over tiles 0 to 3", "corner", "southeast leg"):
    counts = regions.get(region, {"Horizontal": 0, "Vertical": 0})
    lines.append(f"{region:<20}{counts['Horizontal']:>12}{counts['Vertical']:>10}")
lines.append("")
lines.append(f"worst corridor use {100 * worst:.1f}% of the free vertical tracks, limit {100 * LIMIT:.0f}%")
with open(os.environ["REPORT"], "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
if worst > LIMIT:
    sys.exit(f"corridor: {100 * worst:.1f}% of the tracks used")
