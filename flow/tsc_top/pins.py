# Top pins: tower streams and the clock on the west edge, the output stream, reset and scan on the corner's south edge

import json
import os
import re

import odb
from openroad import Design, Tech

PIN_LENGTH = 0.2
TRACK_STRIDE = 2

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(os.environ["TOP_SUMMARY"]) as source:
    plan = json.load(source)
die = block.getDieArea()
quarter_width = int(round(plan["quarter_um"][0] * dbu))


def tracks(layer_name, horizontal):
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    positions = grid.getGridY() if horizontal else grid.getGridX()
    return layer, sorted(positions)


def ports(pattern):
    found = [bterm for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]

    def bit(bterm):
        match = re.search(r"\[(\d+)\]$", bterm.getName())
        return int(match.group(1)) if match else -1
    return sorted(found, key=lambda bterm: (re.sub(r"\[\d+\]$", "", bterm.getName()), bit(bterm)))


def take_slots(positions, centre, count, low, high):
    usable = [p for p in positions if low <= p <= high][::TRACK_STRIDE]
    if len(usable) < count:
        raise SystemExit(f"pins: {count} pins do not fit between {low} and {high}")
    nearest = min(range(len(usable)), key=lambda i: abs(usable[i] - centre))
    first = min(max(nearest - count // 2, 0), len(usable) - count)
    return usable[first:first + count]


placed = set()


def place_group(bterms, side, layer, positions):
    length = int(round(PIN_LENGTH * dbu))
    half = layer.getWidth() // 2
    for bterm, position in zip(bterms, positions):
        if bterm.getName() in placed:
            raise SystemExit(f"pins: {bterm.getName()} placed twice")
        pin = odb.dbBPin_create(bterm)
        if side == "west":
            odb.dbBox_create(pin, layer, die.xMin(), position - half, die.xMin() + length, position + half)
        else:
            odb.dbBox_create(pin, layer, position - half, die.yMin(), position + half, die.yMin() + length)
        pin.setPlacementStatus("FIRM")
        placed.add(bterm.getName())


def tile_pin_centre(number, pattern):
    name, x, y = plan["tiles"][str(number)]
    inst = block.findInst(name)
    ys = [iterm.getBBox().yCenter() for iterm in inst.getITerms()
          if re.fullmatch(pattern, iterm.getMTerm().getName())]
    return sum(ys) / len(ys), int(round(y * dbu)), inst.getBBox().yMax()


# Tower streams on the west edge, level with their tiles' tower pins
west_layer, west_tracks = tracks("M4", horizontal=True)
pitch = int(round(plan["tile_pitch_um"] * dbu))
for stream in range(8):
    group = ports(rf"tower{stream}_(et\[\d+\]|valid|start|orbit)")
    centre, bottom, top = tile_pin_centre(stream, r"tw_.*")
    slack = (pitch - (top - bottom)) // 2
    low = max(bottom - slack, die.yMin())
    high = min(top + slack, die.yMax())
    if stream >= 4:
        high = min(high, int(round(plan["quarter_um"][1] * dbu)))
    place_group(group, "west", west_layer, take_slots(west_tracks, centre, len(group), low, high))

# Clock on the west edge, at the height where the farthest tile clock pin is nearest
# From the corner's south edge the tile branch ran 493 um to tile 3's pin, which
# set the insertion delay of the whole top (run clean-3). Taken along the edge and
# then straight to each pin, the longest distance is smallest about 65 um below the
# corner's north end, between the northwest leg's far tile and the southeast leg's.
tile_clocks = []
for number in range(8):
    inst = block.findInst(plan["tiles"][str(number)][0])
    box = inst.findITerm("clk").getBBox()
    tile_clocks.append((box.xCenter() - die.xMin(), box.yCenter()))
taken = [(box.yMin() + box.yMax()) // 2 for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
         if box.xMin() == die.xMin()]
spacing = TRACK_STRIDE * (west_tracks[1] - west_tracks[0])
free = [y for y in west_tracks if all(abs(y - other) > spacing for other in taken)]
clock_y = min(free, key=lambda y: max(x + abs(pin_y - y) for x, pin_y in tile_clocks))
place_group([block.findBTerm("clk")], "west", west_layer, [clock_y])
print(f"pins: clk at y {clock_y / dbu:.3f} um, farthest tile clock pin "
      f"{max(x + abs(pin_y - clock_y) for x, pin_y in tile_clocks) / dbu:.1f} um along the axes")

# Output stream under the FIFO channels, in bit order
south_layer, south_tracks = tracks("M5", horizontal=False)
fifos = [block.findInst(name) for name, *_ in plan["fifos"]]
channels = []
for first, second in ((fifos[0], fifos[1]), (fifos[2], fifos[3])):
    channels.append((first.getBBox().xMax() + second.getBBox().xMin()) // 2)
data = ports(r"out_data\[\d+\]")
half = len(data) // 2
for part, centre in enumerate(channels):
    bits = data[part * half:(part + 1) * half]
    place_group(bits, "south", south_layer, take_slots(south_tracks, centre, len(bits), 0, quarter_width))

# Handshake and reset between the two channels
middle = (channels[0] + channels[1]) // 2
group = ports(r"out_valid|out_last|out_ready|rst_n|scan_en")
group.sort(key=lambda bterm: ["out_valid", "out_last", "out_ready", "rst_n", "scan_en"].index(bterm.getName()))
place_group(group, "south", south_layer, take_slots(south_tracks, middle, len(group), 0, quarter_width))

# Scan chains: the top's own and tiles 0 to 3 toward the corridor, tiles 4 to 7 toward the southeast leg
west_chains = [chain for chain in range(36) if chain < 4 or (chain - 4) // 4 < 4]
east_chains = [chain for chain in range(36) if chain not in west_chains]
free = [x for x in south_tracks if x < quarter_width]
west_group = [block.findBTerm(f"scan_{kind}[{chain}]") for chain in west_chains for kind in ("in", "out")]
east_group = [block.findBTerm(f"scan_{kind}[{chain}]") for chain in east_chains for kind in ("in", "out")]
place_group(west_group, "south", south_layer,
            take_slots(free, (die.xMin() + channels[0]) // 2, len(west_group), die.xMin() + dbu, channels[0] - 10 * dbu))
place_group(east_group, "south", south_layer,
            take_slots(free, (channels[1] + quarter_width) // 2, len(east_group), channels[1] + 10 * dbu,
                       quarter_width - dbu))

missing = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed]
if missing:
    raise SystemExit(f"pins: {len(missing)} ports without a pin, first {missing[:5]}")

design.writeDb(os.environ["OUTPUT"])
print(f"pins: {len(placed)} placed")
