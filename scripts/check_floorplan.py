# Floorplan and scan targets of the placed tile.
# Run with openroad -python. Environment: INPUT (.odb), REPORT (written when every check passes).

import os
import re

import openroad

aspect = 2.0
aspect_tolerance = 0.01
utilization = 52.0
utilization_tolerance = 2.0
pin_layers = {"M4", "M6"}
top_layer = "M6"
supply_layer = "M6"
chain_count = 4

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = {layer.getRoutingLevel(): layer.getName() for layer in tech.getDB().getTech().getLayers()
          if layer.getRoutingLevel() > 0}
die = block.getDieArea()
core = block.getCoreArea()
misses = []
lines = []

# Outline
ratio = die.dx() / die.dy()
lines.append(f"outline {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect {ratio:.3f}")
if abs(ratio - aspect) > aspect * aspect_tolerance:
    misses.append(f"aspect {ratio:.3f} is not {aspect}")

# Utilization of the core by cells and taps
placed = [inst for inst in block.getInsts() if inst.isPlaced()]
if len(placed) != len(list(block.getInsts())):
    misses.append("some instances are not placed")
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in placed)
percent = 100 * used / core.area()
lines.append(f"utilization {percent:.1f}%")
if abs(percent - utilization) > utilization_tolerance:
    misses.append(f"utilization {percent:.1f}% is not within {utilization_tolerance} of {utilization}%")

# Signal pins
signal_pins = 0
for bterm in block.getBTerms():
    supply = bterm.getSigType() in ("POWER", "GROUND")
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        misses.append(f"port {bterm.getName()} has no pin")
    for box in boxes:
        layer = box.getTechLayer().getName()
        if supply and layer != supply_layer:
            misses.append(f"supply pin {bterm.getName()} on {layer}")
        if not supply and (layer not in pin_layers or box.xMin() != die.xMin()):
            misses.append(f"pin {bterm.getName()} on {layer} at x = {box.xMin() / dbu:.3f} um")
    signal_pins += 0 if supply else 1
lines.append(f"{signal_pins} signal pins checked")

# Routing layers, as the flow set them, and the grid's own layers
lowest, highest = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
lines.append(f"signal routing {layers.get(lowest)} to {layers.get(highest)}")
if lowest < 1 or layers.get(highest) != top_layer:
    misses.append(f"signal routing {layers.get(lowest)} to {layers.get(highest)}, not up to {top_layer}")
top_level = next(level for level, name in layers.items() if name == top_layer)
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layer = via.getTopLayer()
            else:
                layer = box.getTechLayer()
            if layer.getRoutingLevel() > top_level:
                misses.append(f"{net.getName()} has a wire on {layer.getName()}")
                break


# Scan chains
def reachable(net):
    """Nets reached from a net through buffers and inverters alone, itself included."""
    found, pending = [], [net]
    while pending:
        net = pending.pop()
        found.append(net)
        for iterm in net.getITerms():
            cell = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", cell.getMaster().getName()):
                pending += [pin.getNet() for pin in cell.getITerms() if pin.isOutputSignal() and pin.getNet()]
    return found


flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
chained = set()
lengths = []
for index in range(chain_count):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = f"scan_out[{index}]"
    if scan_in is None or scan_in.getNet() is None or block.findBTerm(scan_out) is None:
        misses.append(f"scan_in[{index}] or {scan_out} is missing")
        continue
    net = scan_in.getNet()
    length = 0
    while net is not None:
        nets = reachable(net)
        if any(port.getName() == scan_out for reached in nets for port in reached.getBTerms()):
            lengths.append(length)
            lines.append(f"scan chain {index}: {length} flops")
            break
        inputs = [iterm for reached in nets for iterm in reached.getITerms() if iterm.getMTerm().getName() == "SI"]
        if len(inputs) != 1 or inputs[0].getInst().getName() in chained:
            misses.append(f"chain {index} breaks after {length} flops at net {net.getName()}")
            break
        flop = inputs[0].getInst()
        chained.add(flop.getName())
        length += 1
        net = flop.findITerm("QN").getNet()
if len(lengths) == chain_count and max(lengths) - min(lengths) > 1:
    misses.append(f"scan chains are not balanced: {lengths}")
if chained != flops:
    misses.append(f"{len(flops - chained)} scan flops are on no chain")
if block.findBTerm(f"scan_in[{chain_count}]") is not None:
    misses.append(f"the tile has more than {chain_count} scan inputs")

print("\n".join(lines))
if misses:
    print("\n".join(misses[:50]))
    raise SystemExit(f"{len(misses)} floorplan or scan targets missed")
with open(os.environ["REPORT"], "w") as file:
    file.write("\n".join(lines) + "\nfloorplan and scan targets met\n")
