# Replaces every DFFHQN flop by its SDFH scan twin and ties the scan enables to scan_en.
# Run with openroad -python. Environment: LEVEL, BUILD_DIR, TOP_LAYER, INPUT (netlist), OUTPUT (.odb).

import os
import re

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"source {os.path.dirname(os.path.abspath(__file__))}/asap7.tcl")
for lef in [design.evalTclString("set tech_lef")] + design.evalTclString("set cell_lefs").split():
    tech.readLef(lef)
design.readVerilog(os.environ["INPUT"])
design.link(os.environ["LEVEL"])

db = tech.getDB()
block = design.getBlock()
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

enable_port = block.findBTerm("scan_en")
if enable_port is None or enable_port.getNet() is None:
    raise SystemExit("scan_en is missing or unconnected")
enable = enable_port.getNet()

# Swap
# odb can't swap masters with different pins, so each flop is rebuilt under its own
# name with the same nets. SDFH has only QN, like DFFHQN, so no net is inverted here.
pattern = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
swapped = 0
for inst in list(block.getInsts()):
    match = pattern.match(inst.getMaster().getName())
    if not match:
        continue
    twin = masters.get(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if twin is None:
        raise SystemExit(f"no scan twin for {inst.getMaster().getName()}")
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None}
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(enable)
    swapped += 1

# Any other storage cell would be left out of the chains
storage = re.compile(r"(DFF|SDFL|DHL|DLL|ASYNC)")
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if storage.match(master):
        raise SystemExit(f"{inst.getName()} ({master}) has no scan twin")

print(f"scan swap: {swapped} flops")
design.writeDb(os.environ["OUTPUT"])
