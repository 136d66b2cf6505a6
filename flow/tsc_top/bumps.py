# Supply bumps: 16 um pads on the M9 straps, one on each strap every 50 um in y, so each
# rail has a column every 25 um in x (the M9 strap pitch of pdn.tcl), the two rails
# staggered by 25 um in y.
# The first VSS row is 12.5 um from the south edge and the first VDD row 37.5 um: with the
# rows at 25 and 50 um, the strip along the south edge, where the FIFO macros and the
# output registers lie, dropped 8.4% on VSS (run top-s1).

import json
import os

import odb
from openroad import Design, Tech

PAD = 16.0
STRAP = 1.6
ROW_PITCH = 50.0
STAGGER = 25.0
FIRST_ROW = 12.5

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(os.environ["TOP_SUMMARY"]) as source:
    plan = json.load(source)
die = block.getDieArea()
notch_x = int(round(plan["quarter_um"][0] * dbu))
notch_y = int(round(plan["quarter_um"][1] * dbu))
half = int(round(PAD * dbu / 2))
strap_half = int(round(STRAP * dbu / 2))
m9 = block.getTech().findLayer("M9")


def strap_columns(net):
    pieces = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                pieces.setdefault((box.xMin() + box.xMax()) // 2, []).append((box.yMin(), box.yMax()))
    columns = []
    for x, spans in sorted(pieces.items()):
        spans.sort()
        bottom, top = spans[0]
        for low, high in spans[1:]:
            if low > top:
                columns.append((x, bottom, top))
                bottom = low
            top = max(top, high)
        columns.append((x, bottom, top))
    return columns


bumps = {}
for name, first_row in (("VDD", FIRST_ROW + STAGGER), ("VSS", FIRST_ROW)):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"bumps: no {name} net")
    bterm = block.findBTerm(name) or odb.dbBTerm_create(net, name)
    bterm.setSigType("POWER" if name == "VDD" else "GROUND")
    bterm.setIoType("INOUT")
    bterm.setSpecial()
    sites = []
    for x, bottom, top in strap_columns(net):
        y = int(round(first_row * dbu))
        while y + half <= die.yMax():
            left, low, right, high = x - half, y - half, x + half, y + half
            clear = right <= notch_x or high <= notch_y
            if clear and left >= die.xMin() and right <= die.xMax() and bottom <= low and high <= top:
                # The pin is the strap under the pad: M9 may be at most 2 um
                # wide, and the drop analysis feeds the grid where the pad
                # meets the strap.
                pin = odb.dbBPin_create(bterm)
                odb.dbBox_create(pin, m9, x - strap_half, low, x + strap_half, high)
                pin.setPlacementStatus("FIRM")
                sites.append([round(x / dbu, 3), round(y / dbu, 3)])
            y += int(round(ROW_PITCH * dbu))
    if not sites:
        raise SystemExit(f"bumps: no site for {name}")
    bumps[name] = sites

# Grid connectivity from the bumps down
for name in bumps:
    design.evalTclString(f"check_power_grid -net {name}")

design.writeDb(os.environ["OUTPUT"])
with open(os.environ["TOP_BUMPS"], "w") as out:
    json.dump({"pad_um": PAD, "row_pitch_um": ROW_PITCH, "stagger_um": STAGGER, "sites": bumps}, out, indent=1)
print("bumps: " + ", ".join(f"{len(sites)} {name}" for name, sites in bumps.items()))
