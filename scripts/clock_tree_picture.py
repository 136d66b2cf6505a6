"""Draws the top's clock tree over its cells: trunk and tile branch, clock gates, leaf buffers.

Two steps, since odb and klayout live in different Pythons:
  openroad -python scripts/clock_tree_picture.py ODB JSON
  $PYTHON_EXE scripts/clock_tree_picture.py JSON PNG [WIDTH]
"""

import json
import sys


def dump(odb_file, json_file):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_file)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def middle(box):
        return [(box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu]

    def point(inst):
        return middle(inst.getBBox())

    die = block.getDieArea()
    macros = []
    cells = []
    for inst in block.getInsts():
        box = inst.getBBox()
        corners = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
        if inst.getMaster().isBlock():
            macros.append([inst.getMaster().getName()] + corners)
        elif inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            cells.append([round(value, 2) for value in corners])

    port = block.findBTerm("clk")
    start = middle(port.getBPins()[0].getBBox())

    wires = []
    tree_cells = []
    pending = [(port.getNet(), start, "trunk")]
    seen = set()
    while pending:
        net, origin, kind = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            name = inst.getName()
            if inst.getMaster().isBlock():
                wires.append([kind, origin, middle(iterm.getBBox())])
                continue
            output = inst.findITerm("GCLK") or inst.findITerm("Y")
            if output is None or iterm.getMTerm().getName() not in ("A", "CLK"):
                continue
            here = point(inst)
            if master.startswith("ICG"):
                role = "gate"
            elif "balance" in name:
                role = "balance"
            elif name.startswith("clkbuf_tile") or name.startswith("clkbuf_u_tile"):
                role = "tile"
            elif "leaf" in name or name.startswith("clkbuf_sram"):
                role = "leaf"
            else:
                role = "tree"
            tree_cells.append([role, here])
            if role in ("tile", "tree", "gate") or kind == "tile":
                wires.append(["tile" if role == "tile" or kind == "tile" else kind, origin, here])
            next_kind = "tile" if role == "tile" else ("gated" if role == "gate" or kind == "gated" else "trunk")
            pending.append((output.getNet(), here, next_kind))

    with open(json_file, "w") as target:
        json.dump({"die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu],
                   "port": start, "macros": macros, "cells": cells, "wires": wires, "tree": tree_cells}, target)
    print(f"clock tree picture data: {len(tree_cells)} tree cells, {len(wires)} wires, {len(macros)} macros, "
          f"{len(cells)} standard cells")


def draw(json_file, png_file, width):
    import klayout.db as db
    import klayout.lay as lay

    with open(json_file) as source:
        data = json.load(source)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tree")
    colours = {}

    def layer(name, number, colour, fill=False, line_width=1):
        index = layout.layer(number, 0)
        colours[index] = (name, colour, fill, line_width)
        return index

    outline = layer("die", 1, 0x606060)
    cell_layer = layer("cells", 11, 0xc8cedc, fill=True)
    macro_layer = layer("macros", 2, 0xb0b0b0, fill=True)
    tile_layer = layer("tiles", 3, 0xd8d8d8, fill=True)
    trunk_layer = layer("trunk", 4, 0x000000, line_width=2)
    tile_wire_layer = layer("tile branch", 5, 0xd00000, line_width=2)
    gated_layer = layer("gated", 6, 0x2050d0)
    gate_layer = layer("gates", 7, 0x2050d0, fill=True)
    leaf_layer = layer("leaves", 8, 0x10a010, fill=True)
    balance_layer = layer("balance", 9, 0xf08000, fill=True)
    port_layer = layer("port", 10, 0xd00000, fill=True)

    def box(index, x0, y0, x1, y1):
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))

    def dot(index, xy, size):
        box(index, xy[0] - size, xy[1] - size, xy[0] + size, xy[1] + size)

    box(outline, *data["die"])
    for corners in data["cells"]:
        box(cell_layer, *corners)
    for name, x0, y0, x1, y1 in data["macros"]:
        box(tile_layer if name == "tsc_tile" else macro_layer, x0, y0, x1, y1)
    wire_layers = {"trunk": trunk_layer, "tile": tile_wire_layer, "gated": gated_layer}
    for kind, (x0, y0), (x1, y1) in data["wires"]:
        # Manhattan, horizontal first
        path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)], 0.6 if kind != "gated" else 0.3)
        top.shapes(wire_layers[kind]).insert(path)
    cell_layers = {"gate": (gate_layer, 1.2), "leaf": (leaf_layer, 0.8), "balance": (balance_layer, 0.5),
                   "tile": (tile_wire_layer, 1.2), "tree": (trunk_layer, 0.9)}
    for role, xy in data["tree"]:
        index, size = cell_layers[role]
        dot(index, xy, size)
    dot(port_layer, data["port"], 3.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for layer_index, (name, colour, fill, line_width) in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = line_width
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = data["die"]
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_file, width, height)
    print(f"clock tree picture: {png_file}, {width} x {height}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    try:
        import odb  # noqa: F401
        dump(sys.argv[1], sys.argv[2])
    except ImportError:
        draw(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 700)
