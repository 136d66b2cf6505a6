"""The L-outline check of the top's LEF abstract (scripts/lef_outline.py) on good
and bad inputs. Run: python3 tests/lef_outline_checks.py (make lef-checks, part
of make ci). Exits 1 if any case comes out other than expected."""

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOOL = os.path.join(ROOT, "scripts", "lef_outline.py")

# A 20 x 30 um box whose northeast quarter (10..20, 15..30) is given back
FLOORPLAN = {"die_um": [20.0, 30.0], "quarter_um": [10.0, 15.0]}


def abstract(size="20 BY 30", pin_rect="0 1 0.3 1.024", obs=None):
    """A LEF abstract as write_abstract_lef -bloat_occupied_layers writes it."""
    if obs is None:
        obs = {layer: ["0 0.05 19.95 29.95"] for layer in [f"M{index}" for index in range(1, 10)]}
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO tsc_top", "  FOREIGN tsc_top 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {size} ;",
             "  PIN clk", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER M4 ;",
             f"        RECT  {pin_rect} ;", "    END", "  END clk", "  OBS"]
    for layer, rects in obs.items():
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"     {rect} ;" if rect.startswith("POLYGON") else f"     RECT  {rect} ;" for rect in rects)
    lines += ["  END", "END tsc_top", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def run(*args):
    result = subprocess.run([sys.executable, TOOL, *args], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()


failures = 0


def expect(name, code, output, must_fail):
    global failures
    failed = code != 0
    last = output[0] if output else "(no output)"
    if failed == must_fail:
        print(f"PASS  {name:<52} {'failed: ' if failed else 'passed: '}{last}")
    else:
        print(f"FAIL  {name:<52} {'failed' if failed else 'passed'}, expected the opposite: {last}")
        failures += 1


with tempfile.TemporaryDirectory() as folder:
    plan = os.path.join(folder, "floorplan.json")
    with open(plan, "w") as handle:
        json.dump(FLOORPLAN, handle)

    def write(name, text):
        path = os.path.join(folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    raw = write("raw.lef", abstract())
    expect("check: the abstract as written (a rectangle)", *run("check", raw, plan), True)
    cut = os.path.join(folder, "cut.lef")
    expect("cut: the abstract as written", *run("cut", raw, plan, cut), False)
    expect("check: the abstract cut to the L", *run("check", cut, plan), False)
    with open(cut) as handle:
        text = handle.read()
    expect("check: the cut abstract without its M5 obstructions",
           *run("check", write("no_m5.lef", text.replace("    LAYER M5 ;\n", "    LAYER M5X ;\n")), plan), True)
    expect("check: the cut abstract with a SIZE of another box",
           *run("check", write("size.lef", text.replace("SIZE 20 BY 30", "SIZE 20 BY 31")), plan), True)
    l_obs = {f"M{index}": ["0 0 20 15", "0 15 10 30"] for index in range(1, 10)}
    expect("check: an obstruction reaching into the quarter",
           *run("check", write("reach.lef", abstract(obs=l_obs | {"M7": ["0 0 20 15", "0 15 10.5 30"]})), plan), True)
    expect("check: obstructions of the L on every layer",
           *run("check", write("l.lef", abstract(obs=l_obs)),
                plan), False)
    pin_in_quarter = write("pin.lef", abstract(pin_rect="15 20 15.3 20.024"))
    expect("cut: a pin inside the quarter", *run("cut", pin_in_quarter, plan, os.path.join(folder, "x.lef")), True)
    expect("check: a pin inside the quarter",
           *run("check", write("pin_l.lef", abstract(pin_rect="15 20 15.3 20.024", obs=l_obs)),
                plan), True)
    expect("check: a polygon it cannot read",
           *run("check", write("poly.lef", abstract(obs=l_obs | {"M9": ["POLYGON 0 0 20 0 20 15 10 15 10 30 0 30"]})), plan), True)
    expect("check: an empty file", *run("check", write("empty.lef", ""), plan), True)
    expect("check: a missing file", *run("check", os.path.join(folder, "none.lef"), plan), True)
    expect("check: a floorplan without its quarter",
           *run("check", cut, write("plan.json", json.dumps({"die_um": [20.0, 30.0]}))), True)

print(f"lef outline checks: {failures} unexpected")
sys.exit(1 if failures else 0)
