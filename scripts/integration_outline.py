"""Draws the top's outline, pin groups and bumps as an SVG for the integration notes.

Usage: python3 scripts/integration_outline.py TOP_BUILD SVG RUN
(TOP_BUILD holds 6_final.def, floorplan.json and reports/bumps.json; RUN names the run in the picture's header)
"""

import json
import os
import re
import sys
from collections import defaultdict

SCALE = 1.5
LEFT = 215
BOTTOM = 120
TOP = 30
RIGHT = 20
GROUP_COLOURS = {"tower": "#1f6fb4", "out_data": "#2e8b57", "control": "#c0392b", "scan": "#8e44ad"}


def read_def_pins(path):
    die = None
    dbu = None
    count = None
    pins = {}
    name = None
    layer = None
    offset = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = numbers
            elif text.startswith("PINS "):
                count = int(text.split()[1])
            elif count is not None and text.startswith("END PINS"):
                break
            elif count is None:
                continue
            elif text.startswith("- "):
                name = text.split()[1]
                use = re.search(r"\+ USE (\w+)", text)
                pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": []}
            elif text.startswith("+ LAYER"):
                match = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if not match:
                    raise SystemExit(f"{path}: cannot read pin shape: {text}")
                layer = match.group(1)
                offset = [int(match.group(i)) for i in range(2, 6)]
            elif text.startswith("+ FIXED") or text.startswith("+ PLACED"):
                match = re.match(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", text)
                if not match or name is None or offset is None:
                    raise SystemExit(f"{path}: cannot read pin place of {name}: {text}")
                x, y = int(match.group(1)), int(match.group(2))
                pins[name]["shapes"].append((layer, x + offset[0], y + offset[1], x + offset[2], y + offset[3]))
                offset = None
    if die is None or dbu is None or count is None:
        raise SystemExit(f"{path}: no UNITS, DIEAREA or PINS section")
    if len(pins) != count:
        raise SystemExit(f"{path}: PINS announces {count} pins, {len(pins)} read")
    empty = [pin for pin, entry in pins.items() if not entry["shapes"]]
    if empty:
        raise SystemExit(f"{path}: {len(empty)} pins without a shape, first {empty[0]}")
    return dbu, die, pins


def group_of(name):
    if name.startswith("tower"):
        return "tower", "tower" + name[5]
    if name.startswith("out_data"):
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        return "out_data", "out_data[127:0]" if bit < 128 else "out_data[255:128]"
    if name.startswith("scan_in") or name.startswith("scan_out"):
        chain = int(re.search(r"\[(\d+)\]", name).group(1))
        tile = (chain - 4) // 4
        return "scan", "scan, top and tiles 0-3" if chain < 4 or tile < 4 else "scan, tiles 4-7"
    return "control", "out_valid, out_last, out_ready, clk, rst_n, scan_en"


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    build, svg_path, run = sys.argv[1:]
    def_path = os.path.join(build, "6_final.def")
    with open(os.path.join(build, "floorplan.json")) as source:
        plan = json.load(source)
    with open(os.path.join(build, "reports", "bumps.json")) as source:
        bumps = json.load(source)
    dbu, die, pins = read_def_pins(def_path)
    width, height = die[2] / dbu, die[3] / dbu
    notch_x, notch_y = plan["quarter_um"]

    # Pin groups, each on the west or south edge and clear of the northeast quarter
    groups = defaultdict(list)
    supplies = defaultdict(int)
    for name, entry in pins.items():
        for layer, x0, y0, x1, y1 in entry["shapes"]:
            box = (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
            if box[2] > notch_x and box[3] > notch_y:
                raise SystemExit(f"pin {name} lies in the northeast quarter at {box}")
            if entry["use"] in ("POWER", "GROUND"):
                supplies[name] += 1
                continue
            if box[0] <= 0.0:
                edge = "west"
            elif box[1] <= 0.0:
                edge = "south"
            else:
                raise SystemExit(f"signal pin {name} is on neither the west nor the south edge: {box}")
            kind, label = group_of(name)
            groups[(edge, kind, label)].append((layer, box))
    for needed in ("tower", "out_data", "control", "scan"):
        if not any(kind == needed for _, kind, _ in groups):
            raise SystemExit(f"no {needed} pins found")
    for rail, sites in bumps["sites"].items():
        if supplies.get(rail) != len(sites):
            raise SystemExit(f"{rail}: {supplies.get(rail, 0)} pin shapes in the DEF, {len(sites)} bump sites")

    def px(x):
        return LEFT + x * SCALE

    def py(y):
        return TOP + (height - y) * SCALE

    def rect(x0, y0, x1, y1, style):
        return (f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{(x1 - x0) * SCALE:.1f}" '
                f'height="{(y1 - y0) * SCALE:.1f}" {style}/>')

    def text(x, y, words, style='font-size="11"'):
        return f'<text x="{x:.1f}" y="{y:.1f}" {style}>{words}</text>'

    canvas_w = LEFT + width * SCALE + RIGHT
    canvas_h = TOP + height * SCALE + BOTTOM
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{canvas_w:.0f}" height="{canvas_h:.0f}" '
           f'font-family="sans-serif">',
           f"<!-- Generated by scripts/integration_outline.py from {def_path}, floorplan.json and "
           f"reports/bumps.json (run {run}); edit the script, not this file. -->",
           f'<rect width="{canvas_w:.0f}" height="{canvas_h:.0f}" fill="#ffffff"/>']

    # Outline, quarter kept free
    out.append(rect(notch_x, notch_y, width, height, 'fill="#eeeeee" stroke="#999999" stroke-dasharray="4 3"'))
    out.append(text(px((notch_x + width) / 2), py((notch_y + height) / 2) - 8,
                    "northeast quarter", 'font-size="13" text-anchor="middle" fill="#555555"'))
    out.append(text(px((notch_x + width) / 2), py((notch_y + height) / 2) + 10,
                    "no cells, wires or pins", 'font-size="13" text-anchor="middle" fill="#555555"'))
    corners = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    points = " ".join(f"{px(x):.1f},{py(y):.1f}" for x, y in corners)
    out.append(f'<polygon points="{points}" fill="none" stroke="#000000" stroke-width="2"/>')

    # Tiles and macros
    tile_w, tile_h = plan["tile_um"]
    for number, (name, x, y) in plan["tiles"].items():
        out.append(rect(x, y, x + tile_w, y + tile_h, 'fill="#efe6c8" stroke="#8a7a4a"'))
        out.append(text(px(x + tile_w / 2), py(y + tile_h / 2) + 4, f"tile {number}",
                        'font-size="12" text-anchor="middle"'))
    # Macro sizes from the kit's LEF views
    bank_w, bank_h = 33.25, 46.8
    for number, (name, x, y) in plan["banks"].items():
        out.append(rect(x, y, x + bank_w, y + bank_h, 'fill="#cfd9ec" stroke="#6a7a9a"'))
        out.append(text(px(x + bank_w / 2), py(y + bank_h / 2) + 4, f"bank {number}",
                        'font-size="10" text-anchor="middle"'))
    fifo_w, fifo_h = 8.36, 33.6
    for name, x, y, orient in plan["fifos"]:
        out.append(rect(x, y, x + fifo_w, y + fifo_h, 'fill="#cfd9ec" stroke="#6a7a9a"'))

    # Bumps, 16 um pads centred on their sites
    half = bumps["pad_um"] / 2
    for rail, colour in (("VDD", "#d35400"), ("VSS", "#2c3e50")):
        for x, y in bumps["sites"][rail]:
            out.append(rect(x - half, y - half, x + half, y + half,
                            f'fill="none" stroke="{colour}" stroke-opacity="0.55" stroke-width="0.8"'))

    # Pin groups as bars along their edge, labelled outside the die
    south_labels = []
    for (edge, kind, label), shapes in sorted(groups.items()):
        colour = GROUP_COLOURS[kind]
        layers = sorted({layer for layer, _ in shapes})
        if edge == "west":
            low = min(box[1] for _, box in shapes)
            high = max(box[3] for _, box in shapes)
            out.append(f'<rect x="{px(0) - 6:.1f}" y="{py(high):.1f}" width="6" '
                       f'height="{max((high - low) * SCALE, 1.5):.1f}" fill="{colour}"/>')
            out.append(text(px(0) - 10, py((low + high) / 2) + 4,
                            f"{label} ({len(shapes)}, {'/'.join(layers)}) y {low:.1f}-{high:.1f}",
                            'font-size="10" text-anchor="end"'))
        else:
            low = min(box[0] for _, box in shapes)
            high = max(box[2] for _, box in shapes)
            out.append(f'<rect x="{px(low):.1f}" y="{py(0):.1f}" width="{max((high - low) * SCALE, 1.5):.1f}" '
                       f'height="6" fill="{colour}"/>')
            south_labels.append((low, high, f"{label} ({len(shapes)}, {'/'.join(layers)}) x {low:.1f}-{high:.1f}",
                                 colour))
    for row, (low, high, label, colour) in enumerate(sorted(south_labels)):
        y = py(0) + 22 + row * 14
        out.append(f'<line x1="{px((low + high) / 2):.1f}" y1="{py(0) + 6:.1f}" x2="{px((low + high) / 2):.1f}" '
                   f'y2="{y - 4:.1f}" stroke="{colour}" stroke-width="0.6"/>')
        out.append(text(px((low + high) / 2) + 3, y, label, 'font-size="10"'))

    # Scale and legend
    out.append(text(px(0), py(height) - 10, f"die {width:.3f} x {height:.3f} um, "
                    f"notch from ({notch_x:.3f}, {notch_y:.3f})", 'font-size="11"'))
    legend_y = canvas_h - 12
    out.append(text(px(width * 0.55), legend_y,
                    f"bumps: {len(bumps['sites']['VDD'])} VDD (orange), {len(bumps['sites']['VSS'])} VSS (dark), "
                    f"{bumps['pad_um']:.0f} um pads", 'font-size="10" text-anchor="middle"'))
    out.append("</svg>")

    with open(svg_path, "w") as target:
        target.write("\n".join(out) + "\n")
    count = sum(len(shapes) for shapes in groups.values())
    print(f"{svg_path}: {count} signal pins in {len(groups)} groups, "
          + ", ".join(f"{supplies[rail]} {rail}" for rail in sorted(supplies)))


if __name__ == "__main__":
    main()
