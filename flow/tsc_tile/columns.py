# Fixed columns of the lanes' multiply, region-sum and sort-stage registers.
# Run with openroad -python. Environment: BUILD_DIR, INPUT (.odb), OUTPUT (.odb).

import os
import re
from collections import defaultdict

import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
lanes = 8

# Stages
# The lanes lie in horizontal bands, lane 0 at the north beside the tower pins. Each
# stage of a lane is a column of its register bits, bit 0 at the top, and the stages
# follow the data flow east from the input registers at the west edge. Registers
# listed together stand side by side.
stages = [
    ("mul_et_q", "mul_coef_q"),
    ("mul_sum_q", "mul_carry_q"),
    ("mul_round_q",),
    ("rsum_q",),
    ("sort_layer2_q",),
    ("sort_layer4_q",),
    ("sort_layer6_q",),
]
stage_of = {register: index for index, names in enumerate(stages) for register in names}

# Column registers, found by name
pattern = re.compile(r"g_lane\[(\d+)\]\.(?:u_lane\.)?((?:mul|rsum|sort)_\w+?)(?:\[(\d+)\])?_reg$")
columns = defaultdict(list)
for inst in block.getInsts():
    match = pattern.search(inst.getName().replace("\\", ""))
    if match:
        lane, register, bit = int(match.group(1)), match.group(2), int(match.group(3) or 0)
        if register not in stage_of:
            raise SystemExit(f"{inst.getName()}: register {register} has no stage")
        columns[(lane, register)].append((bit, inst))
missing = [(lane, register) for lane in range(lanes) for register in stage_of if (lane, register) not in columns]
if missing:
    raise SystemExit(f"column registers missing from the netlist: {missing}")


def is_register(inst):
    return inst.getMaster().getName().startswith(("SDFH", "ICG"))


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu**2


def fan_in(inst, through_registers=False):
    """Cells in the fan-in of a register's data pin, up to registers or, through
    registers, up to the ports."""
    found = set()
    pending = [inst.findITerm("D").getNet()]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for iterm in net.getITerms():
            driver = iterm.getInst()
            if not iterm.isOutputSignal() or driver.getId() in found:
                continue
            if is_register(driver) and not (through_registers and driver.findITerm("D")):
                continue
            found.add(driver.getId())
            pins = [driver.findITerm("D")] if is_register(driver) else driver.getITerms()
            pending += [pin.getNet() for pin in pins if pin.isInputSignal()]
    return found


# Gaps between columns
# The logic in front of a stage, averaged over the lanes, is spread over one band at
# the tile's mean utilization. The first column also leaves room across the whole
# height for the registers and logic that feed it from the pins.
rows = sorted(block.getRows(), key=lambda row: -row.getOrigin()[1])
row_height = rows[0].getSite().getHeight()
band_rows = len(rows) // lanes
cells = {inst.getId(): inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_WELLTAP"}
utilization = sum(area(inst) for inst in cells.values()) / (core.area() / dbu**2)
band_height = band_rows * row_height / dbu

claimed = set()
stage_area = [0.0] * len(stages)
for (lane, register), bits in sorted(columns.items()):
    for _, inst in bits:
        cone = fan_in(inst) - claimed
        claimed |= cone
        stage_area[stage_of[register]] += sum(area(cells[id]) for id in cone) / lanes

feeding = set()
for (lane, register), bits in columns.items():
    if stage_of[register] == 0:
        for _, inst in bits:
            feeding |= fan_in(inst, through_registers=True)
input_area = sum(area(cells[id]) for id in feeding - claimed)
input_width = input_area / (core.dy() / dbu * utilization)

# Column positions
site = rows[0].getSite().getWidth()
fixed = defaultdict(list)
for inst in block.getInsts():
    if inst.isFixed():
        box = inst.getBBox()
        fixed[box.yMin()].append((box.xMin(), box.xMax()))


def clear(x, width, ys):
    return all(x + width <= low or x >= high for y in ys for low, high in fixed[y])


slots = []
cursor = core.xMin() + input_width * dbu
for index, names in enumerate(stages):
    cursor += stage_area[index] / (band_height * utilization) * dbu
    for register in names:
        # A register with more bits than a band has rows folds into further columns
        # beside the first, still in bit order.
        lane_bits = [sorted(columns[(lane, register)], key=lambda bit: bit[0]) for lane in range(lanes)]
        width = max(inst.getMaster().getWidth() for bits in lane_bits for _, inst in bits)
        folds = max(-(-len(bits) // band_rows) for bits in lane_bits)
        for fold in range(folds):
            x = core.xMin() + ((int(cursor) - core.xMin()) // site) * site
            ys = [row.getOrigin()[1] for row in rows]
            while not clear(x, width, ys):
                x += site
            if x + width > core.xMax():
                raise SystemExit(f"{register} column falls outside the core")
            for lane, bits in enumerate(lane_bits):
                part = bits[fold * band_rows:(fold + 1) * band_rows]
                band = rows[lane * band_rows:(lane + 1) * band_rows]
                offset = (len(band) - len(part)) // 2
                for position, (bit, inst) in enumerate(part):
                    row = band[offset + position]
                    y = row.getOrigin()[1]
                    inst.setOrient(row.getOrient())
                    inst.setLocation(x, y)
                    inst.setPlacementStatus("FIRM")
                    fixed[y].append((x, x + inst.getMaster().getWidth()))
                    slots.append((inst.getName(), x, y))
            cursor = x + width + 2 * site
            print(f"stage {index + 1} {register}: logic {stage_area[index]:.1f} um2 a lane, "
                  f"column at x = {(x - core.xMin()) / dbu:.1f} um")

# Slots for the column report
with open(os.path.join(os.environ["BUILD_DIR"], "columns.csv"), "w") as file:
    file.write("instance,x_um,y_um\n")
    for name, x, y in slots:
        file.write(f"{name},{x / dbu:.3f},{y / dbu:.3f}\n")
print(f"columns: {len(slots)} registers in {len(columns)} columns, input registers {input_width:.1f} um wide")
design.writeDb(os.environ["OUTPUT"])
