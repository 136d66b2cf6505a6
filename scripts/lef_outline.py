"""The top's LEF abstract and its L outline.

The top's floorplan (floorplan.json, written by flow/tsc_top/floorplan.py) is a
bounding box whose northeast quarter is given back to the chip. OpenROAD's
write_abstract_lef writes one obstruction over the whole box on every layer, so
the quarter would look occupied. Two commands:

  python3 scripts/lef_outline.py cut RAW.lef FLOORPLAN.json OUT.lef
      writes OUT.lef: RAW.lef with each obstruction rectangle cut to the L
      (the part of it in the quarter dropped); stops if a pin lies in the quarter.
  python3 scripts/lef_outline.py check LEF FLOORPLAN.json
      exits 1 unless the LEF describes the L: one macro whose SIZE is the
      floorplan's box, no pin or obstruction shape inside the quarter, and on
      every routing layer M1 to M9 obstructions that cover at least
      MIN_COVER of the L. A statement it cannot read is a failure.

LEF's MACRO SIZE is always a rectangle; the kit's technology LEF defines no
OVERLAP layer (OpenROAD drops every obstruction of a macro that names one), so
the L is carried by the obstructions alone.
"""

import json
import re
import sys

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
MIN_COVER = 0.98
EPS = 1e-6


def load_outline(path):
    """Returns (die width, die height, quarter width, quarter height) in um."""
    with open(path) as handle:
        summary = json.load(handle)
    width, height = summary["die_um"]
    quarter_width, quarter_height = summary["quarter_um"]
    if not (0 < quarter_width < width and 0 < quarter_height < height):
        raise ValueError(f"{path}: the quarter {quarter_width} x {quarter_height} is not inside the box")
    return float(width), float(height), float(quarter_width), float(quarter_height)


def l_pieces(outline):
    """The L as two rectangles: the south band and the northwest leg."""
    width, height, quarter_width, quarter_height = outline
    return [(0.0, 0.0, width, quarter_height), (0.0, quarter_height, quarter_width, height)]


def notch(outline):
    width, height, quarter_width, quarter_height = outline
    return (quarter_width, quarter_height, width, height)


def intersect(a, b):
    x1, y1 = max(a[0], b[0]), max(a[1], b[1])
    x2, y2 = min(a[2], b[2]), min(a[3], b[3])
    if x2 - x1 > EPS and y2 - y1 > EPS:
        return (x1, y1, x2, y2)
    return None


def union_area(rects):
    """Area of a union of rectangles, by compressed coordinates."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left + EPS and rect[2] >= right - EPS)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


RECT = re.compile(r"^RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;$")


def parse(lines):
    """Reads a LEF abstract. Returns (macros, shapes): macros maps a name to its
    SIZE, shapes lists (owner, layer, rect, line index), where owner is a pin's
    name or 'OBS'. Raises ValueError on a statement it does not know."""
    macros, shapes = {}, []
    macro = section = owner = layer = None
    for index, raw in enumerate(lines):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        where = f"line {index + 1}"
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                macros[macro] = None
            continue
        if section is None:
            if words[0] == "SIZE":
                match = re.match(r"^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;$", text)
                if not match:
                    raise ValueError(f"{where}: unread SIZE statement: {text}")
                macros[macro] = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN":
                section, owner = "PIN", words[1]
            elif words[0] == "OBS":
                section, owner, layer = "OBS", "OBS", None
            elif words == ["END", macro]:
                macro = None
            continue
        if section == "PIN":
            if words[0] == "PORT":
                section, layer = "PORT", None
            elif words == ["END", owner]:
                section = owner = None
            continue
        # Geometry of a port or of the obstructions
        if words[0] == "END" and len(words) == 1:
            section = "PIN" if section == "PORT" else None
            if section is None:
                owner = None
            continue
        if words[0] == "LAYER":
            if len(words) < 2:
                raise ValueError(f"{where}: unread LAYER statement: {text}")
            layer = words[1]
            continue
        match = RECT.match(text)
        if match and layer is not None:
            shapes.append((owner, layer, tuple(float(value) for value in match.groups()), index))
            continue
        raise ValueError(f"{where}: unread geometry in {owner}: {text}")
    if macro is not None or section is not None:
        raise ValueError("the file ends inside a macro")
    return macros, shapes


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def cut(raw_path, outline_path, out_path):
    outline = load_outline(outline_path)
    with open(raw_path) as handle:
        lines = handle.read().splitlines()
    macros, shapes = parse(lines)
    if len(macros) != 1:
        raise ValueError(f"{raw_path}: {len(macros)} macros, expected one")
    quarter = notch(outline)
    in_quarter = [f"{owner} on {layer}" for owner, layer, rect, _ in shapes
                  if owner != "OBS" and intersect(rect, quarter)]
    if in_quarter:
        raise ValueError(f"pins inside the northeast quarter: {', '.join(in_quarter[:10])}")
    replace = {}
    for owner, layer, rect, index in shapes:
        if owner != "OBS":
            continue
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        pieces = [piece for piece in (intersect(rect, part) for part in l_pieces(outline)) if piece]
        replace[index] = [f"{indent}RECT  {' '.join(fmt(value) for value in piece)} ;" for piece in pieces]
    out = [f"# {out_path}: written by scripts/lef_outline.py from {raw_path}, each obstruction cut",
           f"# to the L outline of {outline_path} (the northeast quarter "
           f"{fmt(quarter[0])} {fmt(quarter[1])} {fmt(quarter[2])} {fmt(quarter[3])} um left free)"]
    for index, line in enumerate(lines):
        out.extend(replace.get(index, [line]))
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")


def check(lef_path, outline_path):
    """Returns a list of failures (empty when the LEF describes the L)."""
    outline = load_outline(outline_path)
    with open(lef_path) as handle:
        lines = handle.read().splitlines()
    try:
        macros, shapes = parse(lines)
    except ValueError as error:
        return [f"{lef_path}: {error}"]
    failures = []
    if len(macros) != 1:
        return [f"{lef_path}: {len(macros)} macros, expected one"]
    (name, size), = macros.items()
    if size is None:
        failures.append(f"{name}: no SIZE")
    elif abs(size[0] - outline[0]) > 0.001 or abs(size[1] - outline[1]) > 0.001:
        failures.append(f"{name}: SIZE {size[0]} x {size[1]} um is not the floorplan's box {outline[0]} x {outline[1]} um")
    quarter = notch(outline)
    inside = [(owner, layer) for owner, layer, rect, _ in shapes if intersect(rect, quarter)]
    if inside:
        listed = ", ".join(f"{owner} on {layer}" for owner, layer in inside[:8])
        failures.append(f"{name}: {len(inside)} shapes inside the northeast quarter ({listed})")
    l_area = sum((part[2] - part[0]) * (part[3] - part[1]) for part in l_pieces(outline))
    for layer in ROUTING_LAYERS:
        rects = [clipped for owner, on, rect, _ in shapes if owner == "OBS" and on == layer
                 for clipped in (intersect(rect, part) for part in l_pieces(outline)) if clipped]
        cover = union_area(rects) / l_area
        if cover < MIN_COVER:
            failures.append(f"{name}: obstructions on {layer} cover {cover:.1%} of the L, under {MIN_COVER:.0%}")
    return failures


def main(argv):
    if len(argv) == 5 and argv[1] == "cut":
        try:
            cut(argv[2], argv[3], argv[4])
        except (OSError, ValueError, KeyError) as error:
            print(f"lef_outline cut: {error}")
            return 1
        print(f"lef_outline cut: {argv[4]} written")
        return 0
    if len(argv) == 4 and argv[1] == "check":
        try:
            failures = check(argv[2], argv[3])
        except (OSError, ValueError, KeyError) as error:
            failures = [str(error)]
        for failure in failures:
            print(f"lef_outline check: FAIL {failure}")
        if failures:
            return 1
        print(f"lef_outline check: PASS {argv[2]} describes the L of {argv[3]}")
        return 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
