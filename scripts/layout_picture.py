"""Draws a small PNG of a placed or routed level from its DEF and the kit's LEFs.

Usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG [WIDTH] [EXTRA_LEF ...]
"""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    def_file, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    extra = sys.argv[4:]

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, name) for name in ("fakeram7_64x256.lef", "fakeregfile_128x64.lef")]
    # klayout looks for a relative LEF path from the DEF's folder, and draws a
    # macro that it cannot find as an empty box, with only a warning
    lefs += [os.path.abspath(lef) for lef in extra]
    for lef in lefs:
        if not os.path.exists(lef):
            raise SystemExit(f"missing LEF: {lef}")

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.lef_files = lefs
    lefdef.produce_cell_outlines = True
    lefdef.read_lef_with_def = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(def_file, options, True)
    view.max_hier()
    view.add_missing_layers()

    # Cell outlines only: the grid and the pins hide the placement at this size
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        shown = "OUTLINE" in node.source.upper()
        node.visible = shown
        if shown:
            node.frame_color = 0x203050
            node.dither_pattern = 1
        layers.next()
    view.zoom_fit()
    box = view.cellview(index).cell.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"{png}: {width} x {height} px, {box.width():.1f} x {box.height():.1f} um")


main()
