# Stitches the scan flops into balanced chains by location, each from scan_in[i] to scan_out[i].
# Run with openroad -python on a placed database. Environment: BUILD_DIR, TOP_LAYER, INPUT (.odb), OUTPUT (.odb),
# SCAN_CHAINS (count), and SCAN_NOT_LAST (optional regular expression: flops that must not end a chain,
# such as the first stage of a synchronizer).

import os
import re

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
chain_count = int(os.environ["SCAN_CHAINS"])
not_last = re.compile(os.environ.get("SCAN_NOT_LAST") or r"(?!)")
design.evalTclString(f"source {os.path.dirname(os.path.abspath(__file__))}/asap7.tcl")
buffer_master = db.findMaster(design.evalTclString("set buffer_cell"))


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def port_location(bterm):
    found, x, y = bterm.getFirstPinLocation()
    if not found:
        raise SystemExit(f"port {bterm.getName()} has no pin")
    return x, y


def add_buffer(name, input_net, output_net, location):
    buffer = odb.dbInst_create(block, buffer_master, name)
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    buffer.setLocation(*location)
    buffer.setPlacementStatus("PLACED")
    return buffer


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if len(flops) < chain_count:
    raise SystemExit(f"{len(flops)} scan flops for {chain_count} chains")
for flop in flops:
    if flop.findITerm("SI").getNet() is not None:
        raise SystemExit(f"{flop.getName()} is already stitched")

# Order
# The flops are cut into horizontal strips of equal count, one chain a strip. Each chain
# runs east along the upper half of its strip and back west along the lower half, so
# both of its ends lie at the west edge with the scan pins. Inside a half it snakes up
# and down through bins 3 um wide.
flops.sort(key=lambda inst: (-center(inst)[1], center(inst)[0]))
bin_width = 3 * dbu
chains = []
for index in range(chain_count):
    strip = flops[index * len(flops) // chain_count:(index + 1) * len(flops) // chain_count]
    upper, lower = strip[:len(strip) // 2], strip[len(strip) // 2:]
    order = []
    for half, eastward in ((upper, True), (lower, False)):
        def key(inst, eastward=eastward):
            x, y = center(inst)
            column = x // bin_width if eastward else -(x // bin_width)
            return (column, y if column % 2 else -y)
        order += sorted(half, key=key)
    while not_last.search(order[-1].getName()):
        keep = next(i for i in range(len(order) - 1, -1, -1) if not not_last.search(order[i].getName()))
        order.append(order.pop(keep))
    chains.append(order)

# Stitching
# SDFH has only QN, so each flop shifts in the inverse of its neighbour's state.
report = []
for index, order in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        raise SystemExit(f"scan_in[{index}] or scan_out[{index}] is missing")

    head = odb.dbNet_create(block, f"scan_chain{index}_head")
    add_buffer(f"scan_in{index}_buffer", scan_in.getNet(), head, port_location(scan_in))
    order[0].findITerm("SI").connect(head)
    for previous, flop in zip(order, order[1:]):
        flop.findITerm("SI").connect(previous.findITerm("QN").getNet())

    # Any constant that held scan_out in the netlist is cut off
    old_net = scan_out.getNet()
    scan_out.disconnect()
    if old_net is not None and not old_net.getBTerms() and len(old_net.getITerms()) == 1:
        odb.dbInst_destroy(list(old_net.getITerms())[0].getInst())
        odb.dbNet_destroy(old_net)
    elif old_net is not None and old_net.getName() == scan_out.getName():
        # A constant with other loads keeps its net, which must give up the port's
        # name: write_verilog would join the two nets that share it.
        old_net.rename(f"scan_out{index}_constant")
    tail = odb.dbNet_create(block, f"scan_chain{index}_tail")
    scan_out.connect(tail)
    add_buffer(f"scan_out{index}_buffer", order[-1].findITerm("QN").getNet(), tail, port_location(scan_out))
    report.append(f"chain {index}: {len(order)} flops, {order[0].getName()} to {order[-1].getName()}")

design.evalTclString("global_connect")
with open(os.path.join(os.environ["BUILD_DIR"], "reports", "scan_chains.txt"), "w") as file:
    file.write("\n".join(report) + "\n")
    for index, order in enumerate(chains):
        file.write(f"\nchain {index}\n" + "\n".join(inst.getName() for inst in order) + "\n")
print("\n".join(report))
design.writeDb(os.environ["OUTPUT"])
