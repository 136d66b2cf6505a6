# Tile outline, rows and tracks.
# Run with openroad -python. Environment: BUILD_DIR, TOP_LAYER, INPUT (.odb), OUTPUT (.odb).

import math
import os

import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"source {os.path.dirname(os.path.abspath(__file__))}/../common/asap7.tcl")
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts()) / dbu**2

# Size
# A 2:1 landscape rectangle at 52% utilization of the scan netlist's cells. The
# height is a whole number of row pairs, so the rails of every copy of the tile
# line up with the top's rows, and the width is twice the height.
utilization = 0.52
aspect = 2.0
margin = 0.54
row_pair = 0.54
core_area = cell_area / utilization
# (aspect * height - 2 * margin) * (height - 2 * margin) = core_area
height = (margin * (aspect + 1) + math.sqrt((margin * (aspect + 1))**2
          - aspect * (4 * margin**2 - core_area))) / aspect
height = round(height / row_pair) * row_pair
width = aspect * height

design.evalTclString(
    f"initialize_floorplan -site $site -die_area {{0 0 {width:.3f} {height:.3f}}}"
    f" -core_area {{{margin} {margin} {width - margin:.3f} {height - margin:.3f}}}")
design.evalTclString("source $platform_dir/openRoad/make_tracks.tcl")

core = block.getCoreArea()
print(f"floorplan: cells {cell_area:.1f} um2, die {width:.3f} x {height:.3f} um, "
      f"utilization {100 * cell_area * dbu**2 / core.area():.1f}%")
design.writeDb(os.environ["OUTPUT"])
