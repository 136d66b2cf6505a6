# Top floorplan: L outline, tile legs, banks beside their tiles, FIFO macros by the south edge

import json
import os
import re

import odb
from openroad import Design, Tech

# Floorplan figures in um, derived in the floorplan document
MARGIN = 1.08
STRIP = 12.0
HOP = 8.0
CHANNEL = 5.4
FIFO_SOUTH = 10.0
FIFO_CHANNEL = 12.0
FIFO_PAIR_GAP = 4.0
HALO = 1.08

ROW = 0.27
SITE = 0.054
TILE_STEP_Y = 0.192
TILE_STEP_X = 0.432
PIN_STEP_Y = 0.048

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def to_um(value):
    return value / dbu


def snap(value, step, up=False, down=False):
    count = value / step
    if up:
        count = -(-count // 1)
    elif down:
        count = count // 1
    return round(round(count) * step, 3)


def trailing_number(name):
    match = re.search(r"(\d+)\D*$", name)
    return int(match.group(1)) if match else None


def pin_span(master, pattern):
    spans = []
    for mterm in master.getMTerms():
        if re.fullmatch(pattern, mterm.getName()):
            box = mterm.getBBox()
            spans.append((box.yMin(), box.yMax()))
    if not spans:
        raise SystemExit(f"floorplan: {master.getName()} has no pin matching {pattern}")
    return to_um(min(low for low, _ in spans)), to_um(max(high for _, high in spans))


def instances_of(master_name, count):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    if len(found) != count:
        raise SystemExit(f"floorplan: expected {count} instances of {master_name}, found {len(found)}")
    return found


def net_neighbours(iterm):
    net = iterm.getNet()
    if net is None:
        return [], []
    others = [other for other in net.getITerms() if other.getInst().getId() != iterm.getInst().getId()]
    return others, list(net.getBTerms())


# Tiles, numbered by the scan ports that feed them (chain 4 + 4t is chain 0 of tile t)
tiles = {}
for inst in instances_of("tsc_tile", 8):
    number = None
    scan = inst.findITerm("scan_in[0]")
    if scan is not None:
        _, ports = net_neighbours(scan)
        for port in ports:
            match = re.fullmatch(r"scan_in\[(\d+)\]", port.getName())
            if match:
                number = (int(match.group(1)) - 4) // 4
    if number is None:
        number = trailing_number(inst.getName())
    if number is None or number in tiles or not 0 <= number < 8:
        raise SystemExit(f"floorplan: cannot number tile {inst.getName()}")
    tiles[number] = inst

# Banks, each matched to the tile that its read data feeds
banks = {}
for inst in instances_of("fakeram7_64x256", 8):
    number = None
    reached = [inst.findITerm("rd_out[0]")]
    for _ in range(3):
        following = []
        for iterm in reached:
            if iterm is None:
                continue
            others, _ = net_neighbours(iterm)
            for other in others:
                if other.getInst().getMaster().getName() == "tsc_tile":
                    number = next(n for n, tile in tiles.items() if tile.getId() == other.getInst().getId())
                elif other.isInputSignal():
                    following.extend(out for out in other.getInst().getITerms() if out.isOutputSignal())
        if number is not None:
            break
        reached = following
    if number is None:
        number = trailing_number(inst.getName())
    if number is None or number in banks:
        raise SystemExit(f"floorplan: cannot match bank {inst.getName()} to a tile")
    banks[number] = inst

# FIFO macros, in the order of the output bits that they feed
fifos = []
for inst in instances_of("fakeregfile_128x64", 4):
    order = None
    reached = [inst.findITerm("rdata_out[0]")]
    for _ in range(4):
        following = []
        for iterm in reached:
            others, ports = net_neighbours(iterm)
            for port in ports:
                match = re.fullmatch(r"out_data\[(\d+)\]", port.getName())
                if match:
                    order = int(match.group(1))
            following.extend(out for other in others if other.isInputSignal()
                             for out in other.getInst().getITerms() if out.isOutputSignal())
        if order is not None:
            break
        reached = following
    if order is None:
        order = trailing_number(inst.getName())
    fifos.append((order if order is not None else 0, inst.getName(), inst))
fifos = [inst for _, _, inst in sorted(fifos)]

# Outline from the tile and bank sizes
tile_master = tiles[0].getMaster()
bank_master = banks[0].getMaster()
fifo_master = fifos[0].getMaster()
tile_width = to_um(tile_master.getWidth())
tile_height = to_um(tile_master.getHeight())
bank_width = to_um(bank_master.getWidth())
bank_height = to_um(bank_master.getHeight())
fifo_width = to_um(fifo_master.getWidth())
fifo_height = to_um(fifo_master.getHeight())

tile_pitch = snap(tile_height + CHANNEL, TILE_STEP_Y, up=True)
channel = tile_pitch - tile_height
south_tile_y = snap(MARGIN, TILE_STEP_Y, up=True)
quarter_height = snap(south_tile_y + 3 * tile_pitch + tile_height + channel / 2, ROW, up=True)
north_tile_y = snap(quarter_height + channel / 2, TILE_STEP_Y, up=True)

corridor_bank_x = snap(MARGIN + STRIP, SITE, up=True)
north_tile_x = snap(corridor_bank_x + bank_width + HOP, TILE_STEP_X, up=True)
quarter_width = snap(north_tile_x + tile_width + MARGIN, TILE_STEP_X, up=True)
east_tile_x = snap(quarter_width + HOP / 2, TILE_STEP_X, up=True)
corner_bank_x = snap(east_tile_x - HOP - bank_width, SITE)
die_width = 2 * quarter_width
die_height = 2 * quarter_height
if corner_bank_x + bank_width > quarter_width:
    raise SystemExit("floorplan: the corner's banks would cross into the southeast quarter")

core = (MARGIN, snap(MARGIN, ROW, up=True), snap(die_width - MARGIN, SITE), snap(die_height - MARGIN, ROW))
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}} -site asap7sc7p5t")
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")


def place(inst, x, y, orient="R0"):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")


# Tiles: 0 to 3 up the northwest leg, 4 to 7 up the southeast leg, west edges toward the corridor and the corner
tile_origin = {}
for number, inst in tiles.items():
    if number < 4:
        tile_origin[number] = (north_tile_x, north_tile_y + number * tile_pitch)
    else:
        tile_origin[number] = (east_tile_x, south_tile_y + (number - 4) * tile_pitch)
    place(inst, *tile_origin[number])

# Banks beside their tiles, read data level with the tile's coefficient pins
coef_low, coef_high = pin_span(tile_master, r"coef_data\[\d+\]")
read_low, read_high = pin_span(bank_master, r"rd_out\[\d+\]")
for number, inst in banks.items():
    tile_x, tile_y = tile_origin[number]
    y = tile_y + (coef_low + coef_high) / 2 - (read_low + read_high) / 2
    floor = max(tile_y - channel / 2, core[1])
    ceiling = min(tile_y + tile_height + channel / 2, core[3]) - bank_height
    y = min(max(snap(y, PIN_STEP_Y), snap(floor, PIN_STEP_Y, up=True)), snap(ceiling, PIN_STEP_Y, down=True))
    x = corridor_bank_x if number < 4 else corner_bank_x
    place(inst, x, y, "MY")

# FIFO macros in facing pairs by the south edge, in the corner's free width
corner_west = corridor_bank_x
corner_east = corner_bank_x
row_width = 4 * fifo_width + 2 * FIFO_CHANNEL + FIFO_PAIR_GAP
fifo_x = snap((corner_west + corner_east - row_width) / 2, SITE)
fifo_y = snap(MARGIN + FIFO_SOUTH, PIN_STEP_Y)
offsets = [0.0,
           fifo_width + FIFO_CHANNEL,
           2 * fifo_width + FIFO_CHANNEL + FIFO_PAIR_GAP,
           3 * fifo_width + 2 * FIFO_CHANNEL + FIFO_PAIR_GAP]
for inst, offset, orient in zip(fifos, offsets, ["MY", "R0", "MY", "R0"]):
    place(inst, snap(fifo_x + offset, SITE), fifo_y, orient)

# Rows: none in the northeast quarter, in the tile legs or under macros
notch = (quarter_width, quarter_height, die_width, die_height)
keepouts = [notch,
            (north_tile_x - HALO, quarter_height, die_width, die_height),
            (min(east_tile_x - HALO, quarter_width), 0, die_width, quarter_height)]
for inst in list(banks.values()) + fifos:
    box = inst.getBBox()
    keepouts.append((to_um(box.xMin()) - HALO, to_um(box.yMin()) - HALO,
                     to_um(box.xMax()) + HALO, to_um(box.yMax()) + HALO))

site = None
for row in list(block.getRows()):
    site = row.getSite()
    box = row.getBBox()
    low, high = to_um(box.yMin()), to_um(box.yMax())
    spans = [(to_um(box.xMin()), to_um(box.xMax()))]
    for left, bottom, right, top in keepouts:
        if top <= low or bottom >= high:
            continue
        cut = []
        for start, end in spans:
            if right <= start or left >= end:
                cut.append((start, end))
                continue
            if left > start:
                cut.append((start, left))
            if right < end:
                cut.append((right, end))
        spans = cut
    name, orient = row.getName(), row.getOrient()
    odb.dbRow_destroy(row)
    for index, (start, end) in enumerate(spans):
        first = snap(start, SITE, up=True)
        count = int((end - first + 1e-6) // SITE)
        if count * SITE < 2.0:
            continue
        odb.dbRow_create(block, f"{name}_{index}", site, to_dbu(first), to_dbu(low), orient,
                         "HORIZONTAL", count, to_dbu(SITE))

# Northeast quarter: no cells, wires or pins
odb.dbBlockage_create(block, *[to_dbu(value) for value in notch])
for layer in block.getTech().getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction_create(block, layer, *[to_dbu(value) for value in notch])

design.writeDb(os.environ["OUTPUT"])

summary = {
    "die_um": [die_width, die_height],
    "quarter_um": [quarter_width, quarter_height],
    "tile_um": [tile_width, tile_height],
    "tile_pitch_um": tile_pitch,
    "channel_um": round(channel, 3),
    "corridor_um": round(north_tile_x, 3),
    "tiles": {str(n): [tiles[n].getName(), *tile_origin[n]] for n in sorted(tiles)},
    "banks": {str(n): [banks[n].getName(), to_um(banks[n].getBBox().xMin()), to_um(banks[n].getBBox().yMin())]
              for n in sorted(banks)},
    "fifos": [[inst.getName(), to_um(inst.getBBox().xMin()), to_um(inst.getBBox().yMin()), inst.getOrient()]
              for inst in fifos],
}
with open(os.environ["TOP_SUMMARY"], "w") as out:
    json.dump(summary, out, indent=2)
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, corridor {north_tile_x:.3f} um, "
      f"tile pitch {tile_pitch:.3f} um, channel {channel:.3f} um")
