# Holds the placed top and its flow settings to the floorplan targets; exits 1 on any miss.
# Run with openroad -python. Environment: INPUT (.odb), REPORT (written when every check passes),
# FLOW_SETTINGS (the top's make file).

import os
import re
import sys

from openroad import Design, Tech

MAX_CHANNEL = 12.0
MAX_HOP = 12.0
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
CHAINS = 36

failures = []


def fail(message):
    failures.append(message)


for name in ("INPUT", "REPORT", "FLOW_SETTINGS"):
    if not os.environ.get(name):
        sys.exit(f"check_floorplan_top: {name} is not set")
for name in ("INPUT", "FLOW_SETTINGS"):
    if not os.path.isfile(os.environ[name]):
        sys.exit(f"check_floorplan_top: {os.environ[name]} is missing")

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
if block is None:
    sys.exit("check_floorplan_top: the database holds no design")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
half_x = (die.xMin() + die.xMax()) // 2
half_y = (die.yMin() + die.yMax()) // 2


def um(value):
    return value / dbu


def in_notch(x_min, y_min, x_max, y_max):
    return x_max > half_x and y_max > half_y and x_min < die.xMax() and y_min < die.yMax()


def box_of(shape):
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


# Macros by master
tiles, banks, fifos = {}, [], []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == "tsc_tile":
        scan = inst.findITerm("scan_in[0]")
        number = None
        net = scan.getNet() if scan is not None else None
        for port in (net.getBTerms() if net is not None else []):
            match = re.fullmatch(r"scan_in\[(\d+)\]", port.getName())
            if match:
                number = (int(match.group(1)) - 4) // 4
        if number is None:
            match = re.search(r"(\d+)\D*$", inst.getName())
            number = int(match.group(1)) if match else None
        if number is None or number in tiles:
            fail(f"tile {inst.getName()} has no number of its own")
        else:
            tiles[number] = inst
    elif master == "fakeram7_64x256":
        banks.append(inst)
    elif master == "fakeregfile_128x64":
        fifos.append(inst)
if sorted(tiles) != list(range(8)) or len(banks) != 8 or len(fifos) != 4:
    fail(f"expected tiles 0 to 7, 8 banks and 4 FIFO macros, found tiles {sorted(tiles)}, "
         f"{len(banks)} banks and {len(fifos)} FIFO macros")

# L outline: the northeast quarter holds no cell, row, wire or pin
for inst in block.getInsts():
    if inst.isPlaced() and in_notch(*box_of(inst.getBBox())):
        fail(f"cell {inst.getName()} lies in the northeast quarter")
for row in block.getRows():
    if in_notch(*box_of(row.getBBox())):
        fail(f"row {row.getName()} enters the northeast quarter")
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if in_notch(*box_of(shape)):
                fail(f"supply wire of {net.getName()} in the northeast quarter")
                break
    wire = net.getWire()
    if wire is not None:
        for shape in wire.getShapes():
            if in_notch(*box_of(shape)):
                fail(f"wire of {net.getName()} in the northeast quarter")
                break
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            if in_notch(*box_of(shape)):
                fail(f"pin {bterm.getName()} in the northeast quarter")

# Tile legs and channels
legs = {"northwest": [0, 1, 2, 3], "southeast": [4, 5, 6, 7]}
for leg, numbers in legs.items():
    column = [tiles[n] for n in numbers if n in tiles]
    for tile in column:
        box = tile.getBBox()
        inside = (box.xMax() <= half_x and box.yMin() >= half_y) if leg == "northwest" else \
                 (box.xMin() >= half_x and box.yMax() <= half_y)
        if not inside:
            fail(f"tile {tile.getName()} is outside the {leg} quarter")
        if tile.getOrient() not in ("R0", "MX"):
            fail(f"tile {tile.getName()} is {tile.getOrient()}, so its pin edge does not face west")
    column.sort(key=lambda inst: inst.getBBox().yMin())
    if [tiles[n] for n in numbers if n in tiles] != column:
        fail(f"tiles of the {leg} leg are not stacked in number order from the south")
    for lower, upper in zip(column, column[1:]):
        channel = um(upper.getBBox().yMin() - lower.getBBox().yMax())
        if channel > MAX_CHANNEL or channel < 0:
            fail(f"channel {channel:.3f} um between {lower.getName()} and {upper.getName()}")
if 0 in tiles and tiles[0].getBBox().yMin() - half_y > MAX_CHANNEL * dbu:
    fail("tile 0 does not start at the corner")
if 4 in tiles and tiles[4].getBBox().yMin() - die.yMin() > MAX_CHANNEL * dbu:
    fail("tile 4 does not start at the south edge")


def pin_edge(inst):
    xs = [iterm.getBBox().xMin() for iterm in inst.getITerms()
          if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    box = inst.getBBox()
    if all(x <= box.xMin() + dbu for x in xs):
        return "west", box.xMin()
    if all(x >= box.xMax() - dbu for x in xs):
        return "east", box.xMax()
    return "other", None


# Banks beside their tiles, pin edge toward the tile's west edge
for bank in banks:
    owner = None
    net = bank.findITerm("rd_out[0]").getNet()
    for iterm in (net.getITerms() if net is not None else []):
        if iterm.getInst().getMaster().getName() == "tsc_tile":
            owner = iterm.getInst()
    if owner is None:
        fail(f"bank {bank.getName()} drives no tile directly")
        continue
    side, edge = pin_edge(bank)
    tile_box, box = owner.getBBox(), bank.getBBox()
    hop = um(tile_box.xMin() - edge) if edge is not None else None
    overlap = min(box.yMax(), tile_box.yMax()) - max(box.yMin(), tile_box.yMin())
    if side != "east" or hop is None or not 0 <= hop <= MAX_HOP or overlap < 0.8 * (box.yMax() - box.yMin()):
        fail(f"bank {bank.getName()} ({bank.getOrient()}) is not beside {owner.getName()} with its pins "
             f"toward the tile's west edge")
        continue
    number = next(n for n, tile in tiles.items() if tile.getId() == owner.getId())
    if number >= 4 and box.xMax() > half_x:
        fail(f"bank {bank.getName()} is not in the corner")
    if number < 4 and box.yMin() < half_y - dbu:
        fail(f"bank {bank.getName()} is not in the corridor")

# FIFO macros upright by the south edge of the corner, pins into a shared channel
for fifo in fifos:
    box = fifo.getBBox()
    if fifo.getOrient() not in ("R0", "MY"):
        fail(f"FIFO macro {fifo.getName()} is {fifo.getOrient()}, so its supply pins no longer cross the M5 straps")
    if box.xMax() > half_x or um(box.yMin() - die.yMin()) > 20.0:
        fail(f"FIFO macro {fifo.getName()} is not by the corner's south edge")
    side, edge = pin_edge(fifo)
    facing = [other for other in fifos if other.getId() != fifo.getId()
              and (side == "east" and other.getBBox().xMin() >= box.xMax() or
                   side == "west" and other.getBBox().xMax() <= box.xMin())]
    nearest = min(facing, key=lambda other: abs(other.getBBox().xMin() - box.xMin()), default=None)
    if nearest is None or pin_edge(nearest)[0] == side:
        fail(f"FIFO macro {fifo.getName()} does not face its pair across a channel")

# Pin sides and layers
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = bterm.getBPins()
    if bterm.getSigType() in ("POWER", "GROUND"):
        for pin in pins:
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() not in SUPPLY_LAYERS:
                    fail(f"supply pin {name} on {shape.getTechLayer().getName()}")
        continue
    if not pins:
        fail(f"port {name} has no pin")
        continue
    for pin in pins:
        for shape in pin.getBoxes():
            layer = shape.getTechLayer().getName()
            if layer not in SIGNAL_LAYERS:
                fail(f"pin {name} on {layer}")
            if name.startswith("tower") and shape.xMin() != die.xMin():
                fail(f"tower pin {name} is not on the west edge")
            if re.match(r"(out_|rst_n$|scan_)", name) and (shape.yMin() != die.yMin() or shape.xMax() > half_x):
                fail(f"pin {name} is not on the corner's south edge")
            if name == "clk" and (shape.xMin() != die.xMin() or shape.yMax() > half_y):
                fail("pin clk is not on the corner's west edge")

# Routing layers
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        for shape in wire.getShapes():
            if not shape.isVia() and shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                fail(f"signal net {net.getName()} routed on {shape.getTechLayer().getName()}")
                break
supply_layers = {"VDD": set(), "VSS": set()}
for name in supply_layers:
    net = block.findNet(name)
    if net is None:
        fail(f"no {name} net")
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                supply_layers[name].add(shape.getTechLayer().getName())
    if not SUPPLY_LAYERS <= supply_layers[name]:
        fail(f"{name} has no mesh on {' and '.join(sorted(SUPPLY_LAYERS - supply_layers[name]))}")
    if "M7" not in supply_layers[name]:
        fail(f"{name} has no M7 straps down to the tiles")
    if supply_layers[name] - SIGNAL_LAYERS - SUPPLY_LAYERS:
        fail(f"{name} uses {sorted(supply_layers[name] - SIGNAL_LAYERS - SUPPLY_LAYERS)}")
for layer in SUPPLY_LAYERS:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None and any(not s.isVia() and s.getTechLayer().getName() == layer for s in wire.getShapes()):
            fail(f"signal net {net.getName()} on the supply layer {layer}")

with open(os.environ["FLOW_SETTINGS"]) as source:
    settings = source.read()
stage_env = re.search(r"^TOP_ENV\s*=(.*)$", settings, re.M)
layer = re.search(r"\bTOP_LAYER=(\w+)", stage_env.group(1)) if stage_env else None
if layer is None or layer.group(1) != "M7":
    fail("the top's stages do not set their top routing layer to M7")


# Scan chains at the ports
def through_buffers(net, downstream, steps=24):
    reached = []
    for _ in range(steps):
        if net is None:
            break
        others = [iterm for iterm in net.getITerms() if (iterm.isInputSignal() if downstream else iterm.isOutputSignal())]
        buffers = [iterm for iterm in others if re.match(r"(BUF|HB)", iterm.getInst().getMaster().getName())]
        reached.extend(iterm for iterm in others if iterm not in buffers)
        if not buffers:
            break
        cell = buffers[0].getInst()
        pin = [iterm for iterm in cell.getITerms() if (iterm.isOutputSignal() if downstream else iterm.isInputSignal())]
        net = pin[0].getNet() if pin else None
    return reached


for chain in range(CHAINS):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None:
        fail(f"scan chain {chain} has no ports")
        continue
    heads = through_buffers(scan_in.getNet(), downstream=True)
    tails = through_buffers(scan_out.getNet(), downstream=False)
    if chain >= 4:
        tile, index = divmod(chain - 4, 4)
        expected = tiles.get(tile)
        head_ok = any(i.getInst() == expected and i.getMTerm().getName() == f"scan_in[{index}]" for i in heads)
        tail_ok = any(i.getInst() == expected and i.getMTerm().getName() == f"scan_out[{index}]" for i in tails)
    else:
        head_ok = any(i.getMTerm().getName() == "SI" for i in heads)
        tail_ok = any(i.getMTerm().getName() == "QN" and i.getInst().getMaster().getName().startswith("SDF")
                      for i in tails)
    if not (head_ok and tail_ok):
        fail(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")

if failures:
    for message in failures[:60]:
        print(f"FAIL {message}")
    print(f"check_floorplan_top: {len(failures)} misses in {os.environ['INPUT']}")
    sys.exit(1)

with open(os.environ["REPORT"], "w") as report:
    report.write(f"{os.path.basename(os.environ['INPUT'])}: L outline, legs, channels, banks, FIFO macros, "
                 f"pin sides, layers and {CHAINS} scan chains as planned\n")
print("check_floorplan_top: pass")
