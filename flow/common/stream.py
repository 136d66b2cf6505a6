# Streams a level's final DEF to GDS with KLayout, the kit's cells kept as instances.
# Run with $PYTHON_EXE. Environment: FLOW_HOME, LEVEL (the top cell), INPUT (.def), OUTPUT (.gds),
# and for a level with macros EXTRA_LEFS, EXTRA_GDS (their layouts) and EMPTY_CELLS (macros
# without a layout, kept as empty cells).

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
level = os.environ["LEVEL"]
flavors = ("L", "R", "SL")

# Reader settings from the platform's technology, with its layer map
# The technology names its LEF relative to a flow's folders, so every LEF is given
# here with its full path; a DEF read without them loses its vias with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lefs += os.environ.get("EXTRA_LEFS", "").split()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Routed level, with the cells as LEF outlines
layout = db.Layout()
layout.read(os.environ["INPUT"], options)
top = layout.cell(level)
if top is None:
    sys.exit(f"{os.environ['INPUT']} holds no cell {level}")

# Cell layouts from the kit's GDS in place of the outlines
# KLayout names the vias it builds from the LEF and DEF VIA_*, and those stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in flavors:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))
for gds in os.environ.get("EXTRA_GDS", "").split():
    layout.read(gds)

# Only the level's own tree is written
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(level).copy_tree(top)
allowed = set(os.environ.get("EMPTY_CELLS", "").split())
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name not in allowed]
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty))}")
orphans = [cell.name for cell in final.each_cell() if cell.name != level and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"cells outside the level's tree: {' '.join(sorted(orphans))}")
final.write(os.environ["OUTPUT"])
print(f"{os.environ['OUTPUT']}: {final.cells()} cells, top {level}")
