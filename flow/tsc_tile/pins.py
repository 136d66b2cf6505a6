# Tile signal pins on the west edge, with their registers beside them.
# Run with openroad -python. Environment: INPUT (.odb), OUTPUT (.odb).

import os
import re

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = {name: tech.getDB().getTech().findLayer(name) for name in ("M4", "M6")}

# Order
# Towers at the north end, then the buses that face the top, from the calibration word
# to the leaders, each with its bit 0 to the north.
order = [
    "tw_et", "tw_valid", "tw_start",
    "coef_data",
    "cfg_edge0", "cfg_edge1", "cfg_edge2", "cfg_threshold", "cfg_calibrated", "cfg_tile",
    "clk", "rst_n", "scan_en", "scan_in", "scan_out",
    "rec_valid", "rec_first", "rec_count", "rec_data",
    "sum_valid", "sum_first", "sum_data",
    "lead_valid", "lead_first", "lead_data",
]
buses = {name: [] for name in order}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.match(r"(\w+?)(?:\[(\d+)\])?$", bterm.getName())
    if match.group(1) not in buses:
        raise SystemExit(f"port {bterm.getName()} has no place in the pin order")
    buses[match.group(1)].append((int(match.group(2) or 0), bterm))
missing = [name for name, bits in buses.items() if not bits]
if missing:
    raise SystemExit(f"ports missing from the tile: {' '.join(missing)}")
pins = [bterm for name in order for _, bterm in sorted(buses[name], key=lambda bit: bit[0])]

# Slots
# Every second track on each layer, so neighbouring pins on one layer keep a free
# track between them. M6 slots keep clear of the M6 supply straps.
die = block.getDieArea()
straps = [(box.yMin(), box.yMax()) for net in ("VDD", "VSS")
          for wire in block.findNet(net).getSWires() for box in wire.getWires()
          if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6"]
clearance = int(0.1 * dbu)
end = int(0.54 * dbu)
slots = []
for name, layer in layers.items():
    for y in block.findTrackGrid(layer).getGridY()[::2]:
        clear = all(y < low - clearance or y > high + clearance for low, high in straps)
        if die.yMin() + end < y < die.yMax() - end and (name == "M4" or clear):
            slots.append((y, name))
slots.sort(reverse=True)
if len(slots) < len(pins):
    raise SystemExit(f"{len(pins)} pins but only {len(slots)} slots on the west edge")

# Placement, spread evenly over the slots
length = int(0.3 * dbu)
for index, bterm in enumerate(pins):
    y, name = slots[index * len(slots) // len(pins)]
    half_width = layers[name].getWidth() // 2
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layers[name], die.xMin(), y - half_width, die.xMin() + length, y + half_width)
    pin.setPlacementStatus("FIRM")

print(f"pins: {len(pins)} on the west edge, {len(slots)} slots")


# Port registers
# Every port is registered beside its pin, so the top sees a flop at each pin. Each
# register goes into the free row nearest its pin, filled from the west edge with a
# gap for the port buffer, and is fixed there.
def is_buffer_or_inverter(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV"))


def port_registers(bterm):
    nets, found = [bterm.getNet()], []
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if bterm.getIoType() == "INPUT" and iterm.isInputSignal():
                if inst.getMaster().getName().startswith("SDFH") and pin == "D":
                    found.append(inst)
                elif is_buffer_or_inverter(inst):
                    nets += [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
            elif bterm.getIoType() == "OUTPUT" and iterm.isOutputSignal():
                if inst.getMaster().getName().startswith("SDFH"):
                    found.append(inst)
                elif is_buffer_or_inverter(inst):
                    nets += [term.getNet() for term in inst.getITerms() if term.isInputSignal()]
    return found


rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
site = rows[0].getSite().getWidth()
fill = {row.getOrigin()[1]: row.getBBox().xMin() for row in rows}
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.isFixed() and box.yMin() in fill and box.xMin() <= fill[box.yMin()]:
        fill[box.yMin()] = box.xMax()
gap = 4 * site
placed = 0
for bterm in pins:
    _, _, pin_y = bterm.getFirstPinLocation()
    for register in port_registers(bterm):
        if register.isFixed():
            continue
        row = min(rows, key=lambda row: abs(row.getOrigin()[1] + row.getSite().getHeight() // 2 - pin_y)
                  + fill[row.getOrigin()[1]] - row.getBBox().xMin())
        y = row.getOrigin()[1]
        register.setOrient(row.getOrient())
        register.setLocation(fill[y], y)
        register.setPlacementStatus("FIRM")
        fill[y] += register.getMaster().getWidth() + gap
        placed += 1
depth = (max(fill.values()) - block.getCoreArea().xMin()) / dbu
print(f"port registers: {placed} beside their pins, up to {depth:.1f} um from the core edge")
design.writeDb(os.environ["OUTPUT"])
