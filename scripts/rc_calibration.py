#!/usr/bin/env python3
"""Wire R and C of the routed top per layer, the flow's estimate against the extraction."""

import argparse
import json
import os
import random
import re
import subprocess
import time
from collections import defaultdict
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
SEED = 20261228


# Routed and global-route lengths
# This step runs inside openroad -python, which has odb. A guide box spans whole
# gcells, so its wire runs from the centre of its first gcell to the centre of its
# last one, and a box of one gcell (a via guide) adds no length.
def wire_step():
    import odb

    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, os.environ["RC_ROUTED"])
    block = routed_db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    population = {"SIGNAL": [], "CLOCK": []}
    for net in block.getNets():
        kind = net.getSigType()
        if kind not in population:
            continue
        terms = len(net.getITerms()) + len(net.getBTerms())
        if net.isSpecial() or net.getWire() is None or terms < 2:
            continue
        population[kind].append(net.getName())

    chooser = random.Random(SEED)
    counts = {"SIGNAL": int(os.environ["RC_SIGNALS"]), "CLOCK": int(os.environ["RC_CLOCKS"])}
    chosen = {}
    for kind, names in population.items():
        names.sort()
        if len(names) < counts[kind]:
            raise SystemExit(f"only {len(names)} routed {kind} nets, {counts[kind]} asked for")
        for name in chooser.sample(names, counts[kind]):
            chosen[name] = kind

    decoder_type = odb.dbWireDecoder
    path_starts = (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)
    nets = {}
    patches = 0
    for name, kind in chosen.items():
        net = block.findNet(name)
        wire = net.getWire()
        lengths = defaultdict(float)
        vias = defaultdict(int)
        decoder = decoder_type()
        decoder.begin(wire)
        previous = None
        patched = False
        extended = 0
        while True:
            opcode = decoder.next()
            if opcode == decoder_type.END_DECODE:
                break
            if opcode in path_starts:
                previous = None
            elif opcode in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint() if opcode == decoder_type.POINT else decoder.getPoint_ext()
                extended += opcode == decoder_type.POINT_EXT
                if previous is not None:
                    step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    lengths[decoder.getLayer().getName()] += step / dbu
                previous = point[:2]
            elif opcode in (decoder_type.VIA, decoder_type.TECH_VIA):
                via = decoder.getVia() if opcode == decoder_type.VIA else decoder.getTechVia()
                vias["V%d" % via.getBottomLayer().getRoutingLevel()] += 1
            elif opcode == decoder_type.RECT:
                patched = True
        patches += patched

        # odb's own length counts the router's patches, which the extraction leaves out,
        # and takes a half width off at each end given an explicit extension.
        total = sum(lengths.values())
        if not patched and abs(total - wire.getLength() / dbu) > 1e-3 * total + 0.02 * extended + 1e-3:
            raise SystemExit(f"{name}: decoded length {total:.3f} um, odb says {wire.getLength() / dbu:.3f} um")
        nets[name] = {
            "kind": kind,
            "terms": len(net.getITerms()) + len(net.getBTerms()),
            "length": dict(lengths),
            "vias": dict(vias),
        }

    grouted_db = odb.dbDatabase.create()
    odb.read_db(grouted_db, os.environ["RC_GROUTED"])
    grouted = grouted_db.getChip().getBlock()
    guided = 0
    for name, figures in nets.items():
        net = grouted.findNet(name)
        guides = list(net.getGuides()) if net is not None else []
        if not guides:
            figures["guide"] = None
            continue
        guided += 1
        lengths = defaultdict(float)
        for guide in guides:
            box = guide.getBox()
            long_side = max(box.dx(), box.dy())
            short_side = min(box.dx(), box.dy())
            lengths[guide.getLayer().getName()] += (long_side - short_side) / dbu
        figures["guide"] = dict(lengths)

    summary = {
        "population": {kind: len(names) for kind, names in population.items()},
        "guided": guided,
        "patched": patches,
        "nets": nets,
    }
    with open(os.environ["RC_OUT"], "w") as file:
        json.dump(summary, file)


# Estimate figures
# setRC.tcl gives R in kohm/um and C in pF/mm (fF/um), the session's units.
def read_estimate(set_rc, open_corners):
    text = set_rc.read_text()
    layers = {}
    for layer, resistance, capacitance in re.findall(
            r"^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", text, re.M):
        layers[layer] = (float(resistance) * 1000, float(capacitance))
    vias = {via: float(resistance) * 1000 for via, resistance in
            re.findall(r"^set_layer_rc -via (V\d) -resistance (\S+)", text, re.M)}
    wires = {kind: (float(resistance) * 1000, float(capacitance)) for kind, resistance, capacitance in
             re.findall(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", text, re.M)}
    missing = [layer for layer in LAYERS if layer not in layers] + [via for via in CUTS if via not in vias]
    if missing or set(wires) != {"signal", "clock"}:
        raise SystemExit(f"{set_rc}: no figure for {missing or 'set_wire_rc'}")

    # The flow overrides the clock figure with one layer's after setRC.tcl.
    clock_layer = re.findall(r"^set_wire_rc -clock -layer (M\d)\s*$", open_corners.read_text(), re.M)
    if len(clock_layer) != 1:
        raise SystemExit(f"{open_corners}: expected one 'set_wire_rc -clock -layer', found {len(clock_layer)}")
    wires["clock"] = layers[clock_layer[0]]
    return layers, vias, wires, clock_layer[0]


# Extracted totals
# odb keeps some escapes in its names (bus brackets) and SPEF escapes more (the
# hierarchy dot), so both are compared with the backslashes taken out.
def read_spef(path, names):
    wanted = {name.replace("\\", ""): name for name in names}
    name_map = {}
    header = {}
    totals = {}
    net = None
    section = None
    with open(path) as file:
        for line in file:
            if net is None:
                if line.startswith("*D_NET"):
                    _, reference, total = line.split()
                    name = name_map.get(reference, reference).replace("\\", "")
                    if name in wanted:
                        net = wanted[name]
                        totals[net] = {"total": float(total), "cap": 0.0, "res": 0.0, "resistors": 0}
                        section = None
                elif line.startswith("*") and not header.get("done"):
                    if line.startswith("*NAME_MAP"):
                        header["done"] = True
                        continue
                    fields = line.split(None, 1)
                    header[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
                elif header.get("done") and line.startswith("*") and " " in line:
                    reference, name = line.split(None, 1)
                    name_map[reference] = name.strip()
                continue
            if line.startswith("*END"):
                net = None
            elif line.startswith("*"):
                section = line.split()[0]
            elif line.strip():
                fields = line.split()
                if section == "*CAP":
                    if len(fields) not in (3, 4):
                        raise SystemExit(f"{path}: unparsed capacitor '{line.strip()}'")
                    totals[net]["cap"] += float(fields[-1])
                elif section == "*RES":
                    if len(fields) != 4:
                        raise SystemExit(f"{path}: unparsed resistor '{line.strip()}'")
                    totals[net]["res"] += float(fields[-1])
                    totals[net]["resistors"] += 1
    absent = set(wanted.values()) - set(totals)
    if absent:
        raise SystemExit(f"{path}: {len(absent)} sampled nets have no *D_NET, e.g. {sorted(absent)[0]}")
    return header, totals


# Non-negative least squares (Lawson and Hanson)
def nnls(matrix, target, numpy):
    rows, columns = matrix.shape
    scale = numpy.linalg.norm(matrix, axis=0)
    scale[scale == 0] = 1.0
    scaled = matrix / scale
    active = numpy.zeros(columns, bool)
    solution = numpy.zeros(columns)
    gradient = scaled.T @ target
    tolerance = 1e-10 * max(1.0, numpy.abs(gradient).max())
    for _ in range(30 * columns):
        free = ~active
        if not free.any() or gradient[free].max() <= tolerance:
            break
        active[numpy.argmax(numpy.where(free, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[active] = numpy.linalg.lstsq(scaled[:, active], target, rcond=None)[0]
            if (trial[active] > 0).all():
                solution = trial
                break
            falling = active & (trial <= 0)
            step = numpy.min(solution[falling] / (solution[falling] - trial[falling]))
            solution = solution + step * (trial - solution)
            active &= solution > 1e-12
            solution[~active] = 0.0
        gradient = scaled.T @ (target - scaled @ solution)
    else:
        raise SystemExit("nnls did not converge")

    # Standard error of each kept coefficient, from the residual spread
    error = numpy.full(columns, numpy.nan)
    residual = target - scaled @ solution
    kept = numpy.flatnonzero(solution > 0)
    if rows > len(kept) and len(kept):
        variance = residual @ residual / (rows - len(kept))
        normal = scaled[:, kept].T @ scaled[:, kept]
        error[kept] = numpy.sqrt(numpy.diag(numpy.linalg.inv(normal)) * variance)
    return solution / scale, error / scale


def fit(nets, columns, figure, numpy):
    matrix = numpy.array([[net["x"].get(column, 0.0) for column in columns] for net in nets])
    target = numpy.array([net[figure] for net in nets])
    solution, error = nnls(matrix, target, numpy)
    model = matrix @ solution
    residual = target - model
    relative = numpy.abs(residual) / numpy.maximum(target, 1e-12)
    quality = {
        "r2": 1 - (residual @ residual) / ((target - target.mean()) @ (target - target.mean())),
        "rms": numpy.sqrt(numpy.mean(residual ** 2)),
        "median": numpy.median(relative) * 100,
        "p90": numpy.percentile(relative, 90) * 100,
    }
    return dict(zip(columns, solution)), dict(zip(columns, error)), quality


# Timing sessions
TIMING_TCL = r"""
source flow/common/open_corners.tcl

# Parasitics
# The resizer estimates no wire on a net whose clock is still ideal, so the clocks
# are propagated before the estimate, as the clock tree stage does. The "ideal"
# session keeps the order of the global route stage, estimate first, to show what
# that order leaves out.
switch $::env(RC_PARASITICS) {
  extracted {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RC_SPEF)
    }
  }
  placement {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  ideal {
    estimate_parasitics -placement
  }
}
constrain_to_tree

# Annotation
tee -variable annotation {report_parasitic_annotation -report_unannotated}
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}
set drivers [regexp -all -inline -line {^ (\S+)$} $annotation]
set macro_drivers 0
set unloaded 0
set clock_drivers 0
foreach {line pin} $drivers {
  set found [get_pins -quiet $pin]
  if {[llength $found]} {
    if {![string match *_ASAP7_* [get_property [get_cells -of_objects $found] ref_name]]} {
      incr macro_drivers
      set net [get_nets -of_objects $found]
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
          && [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr unloaded
      }
      continue
    }
    set net [get_full_name [get_nets -of_objects $found]]
  } else {
    set port [[ord::get_db_block] findBTerm $pin]
    if {$port eq "NULL"} { error "unannotated driver $pin not found" }
    set net [[$port getNet] getName]
  }
  if {[dict exists $clock_nets $net]} {
    incr clock_drivers
  }
}
puts "figure unannotated [expr {[llength $drivers] / 2}] $macro_drivers $unloaded $clock_drivers"

# Slack
foreach {corner side} {slow max slow min fast min} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -corner $corner] 0]
  set start [get_full_name [[[$worst path] start_path] pin]]
  puts "figure slack_${corner}_$side [sta::time_sta_ui $slack] $start [get_full_name [$worst pin]]"
}

# Clock arrival at sample registers
# The registers are standard cells picked with Tcl's seeded rand from the sorted
# list of clock pins, so both sessions pick the same ones.
set pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match *_ASAP7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend pins [get_full_name $pin]
  }
}
set pins [lsort $pins]
expr {srand($::env(RC_SEED))}
set picked {}
while {[llength $picked] < 20} {
  set pin [lindex $pins [expr {int(rand() * [llength $pins])}]]
  if {$pin ni $picked} { lappend picked $pin }
}

# A path's tag reads "index corner ^min|^max clock ^ (clock prop) ..."
proc slow_arrival {vertex side} {
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [split [$path tag]]
    if {[lindex $tag 1] eq "slow" && [lindex $tag 4] eq "^"} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} { error "no slow rising clock arrival at [[$vertex pin] name]" }
  return [tcl::mathfunc::$side {*}$found]
}
foreach pin $picked {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  puts "figure clock $pin [slow_arrival $vertex max] [slow_arrival $vertex min]"
}
puts "figure registers [llength $pins]"
"""


def timing_step(arguments, work):
    script = work / "timing.tcl"
    script.write_text(TIMING_TCL)
    environment = dict(os.environ)
    environment.update({
        "LEVEL": "tsc_top",
        "THREADS": "2",
        "TOP_LAYER": "M7",
        "PLATFORM_DIR": str(arguments.platform),
        "FLOW_HOME": str(arguments.platform.parent.parent),
        "INPUT": str(arguments.build / "5_2_route.odb"),
        "SDC": str(arguments.repository / "constraints/tsc_top.func.sdc"),
        "EXTRA_LIBS": " ".join(str(arguments.platform / "lib/NLDM" / name)
                               for name in ("fakeram7_64x256.lib", "fakeregfile_128x64.lib")),
        "EXTRA_LIBS_slow": str(arguments.tile / "tsc_tile_slow.lib"),
        "EXTRA_LIBS_fast": str(arguments.tile / "tsc_tile_fast.lib"),
        "RC_SPEF": str(arguments.build / "5_2_route.spef"),
        "RC_SEED": str(SEED),
    })
    # Sessions, two at a time
    modes = ["extracted", "placement", "ideal"]
    running = {}
    finished = {}
    while modes or running:
        while modes and len(running) < 2:
            mode = modes.pop(0)
            build_dir = work / mode
            build_dir.mkdir(exist_ok=True)
            log = open(work / f"{mode}.log", "w")
            session_environment = dict(environment, BUILD_DIR=str(build_dir), RC_PARASITICS=mode)
            running[mode] = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                             cwd=arguments.repository, env=session_environment,
                                             stdout=log, stderr=subprocess.STDOUT)
            log.close()
        time.sleep(5)
        for mode, process in list(running.items()):
            if process.poll() is not None:
                finished[mode] = process.returncode
                del running[mode]

    results = {}
    for mode, code in finished.items():
        if code != 0:
            raise SystemExit(f"timing session '{mode}' exited with {code}; see {work / mode}.log")
        figures = {"clock": {}}
        for line in (work / f"{mode}.log").read_text().splitlines():
            if not line.startswith("figure "):
                continue
            fields = line.split()
            if fields[1] == "clock":
                figures["clock"][fields[2]] = (float(fields[3]), float(fields[4]))
            elif fields[1] == "unannotated":
                figures["unannotated"] = tuple(int(field) for field in fields[2:6])
            elif fields[1].startswith("slack_"):
                figures[fields[1]] = float(fields[2])
                figures[fields[1] + "_path"] = f"{fields[3]} to {fields[4]}"
            else:
                figures[fields[1]] = float(fields[2])
        expected = ["slack_slow_max", "slack_slow_min", "slack_fast_min", "registers", "unannotated"]
        missing = [key for key in expected if key not in figures]
        if missing or len(figures["clock"]) != 20:
            raise SystemExit(f"timing session '{mode}' left no {missing or 'twenty clock arrivals'}")
        results[mode] = figures
    if len({frozenset(figures["clock"]) for figures in results.values()}) != 1:
        raise SystemExit("the timing sessions picked different registers")
    return results


# Report
def ratio(measured, estimate):
    return measured / estimate if estimate else float("nan")


def layer_table(title, kind_nets, resistance, capacitance, r_error, c_error, estimate, rules, lines):
    lines.append(title)
    lines.append(f"{'layer':6}{'nets':>6}{'wire um':>9}{'share':>7}"
                 f"{'est R':>8}{'ext R':>13}{'rules R':>9}{'R ratio':>9}"
                 f"{'est C':>8}{'ext C':>16}{'C ratio':>9}")
    total = sum(net["length"] for net in kind_nets)
    for layer in LAYERS:
        used = [net for net in kind_nets if net["x"].get(layer, 0) > 0]
        length = sum(net["x"].get(layer, 0.0) for net in kind_nets)
        est_r, est_c = estimate[layer]
        head = f"{layer:6}{len(used):6d}{length:9.0f}{length / total * 100:6.1f}%{est_r:8.1f}"
        if not used:
            lines.append(f"{head}{'no wire':>13}{rules[layer]:9.1f}{'':9}{est_c:8.4f}{'no wire':>16}")
            continue
        fitted_r = f"{resistance[layer]:.2f}±{r_error[layer]:.2f}" if resistance[layer] > 0 else "0"
        fitted_c = f"{capacitance[layer]:.4f}±{c_error[layer]:.4f}" if capacitance[layer] > 0 else "0"
        lines.append(f"{head}{fitted_r:>13}{rules[layer]:9.1f}{ratio(resistance[layer], est_r):9.2f}"
                     f"{est_c:8.4f}{fitted_c:>16}{ratio(capacitance[layer], est_c):9.2f}")


# Sheet figure of each layer in the extraction rules, the first RESOVER entry (ohm/um)
def read_rules(path):
    text = path.read_text()
    rules = {}
    for layer in LAYERS:
        found = re.search(rf"^Metal {layer[1:]} RESOVER 0\s*\nDIST count \d+ width \S+\s*\n\S+ \S+ \S+ (\S+)",
                          text, re.M)
        if not found:
            raise SystemExit(f"{path}: no RESOVER table for {layer}")
        rules[layer] = float(found.group(1)) * 1000
    return rules


def main():
    if os.environ.get("RC_STEP") == "wires":
        wire_step()
        return

    repository = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=repository / "build/tsc_top")
    parser.add_argument("--tile", type=Path, default=repository / "build/tsc_tile")
    parser.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", type=Path, required=True, help="scratch folder for the sessions")
    parser.add_argument("--run", default="clean-3", help="run label for the first line")
    parser.add_argument("--signals", type=int, default=4000)
    parser.add_argument("--clocks", type=int, default=400)
    parser.add_argument("--no-timing", action="store_true")
    parser.add_argument("--output", type=Path, default=repository / "runs/excerpts/rc-calibration.txt")
    arguments = parser.parse_args()
    arguments.repository = repository
    arguments.work.mkdir(parents=True, exist_ok=True)

    import numpy

    layers, vias, wires, clock_layer = read_estimate(arguments.platform / "setRC.tcl",
                                                     repository / "flow/common/open_corners.tcl")
    rules = read_rules(arguments.platform / "rcx_patterns.rules")

    # Sample nets and their lengths
    dump = arguments.work / "wires.json"
    environment = dict(os.environ, RC_STEP="wires", RC_OUT=str(dump),
                       RC_ROUTED=str(arguments.build / "5_2_route.odb"),
                       RC_GROUTED=str(arguments.build / "5_1_grt.odb"),
                       RC_SIGNALS=str(arguments.signals), RC_CLOCKS=str(arguments.clocks))
    if dump.exists():
        dump.unlink()
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", str(Path(__file__).resolve())],
                   env=environment, check=True, stdout=subprocess.DEVNULL)
    sample = json.loads(dump.read_text())

    timing = None if arguments.no_timing else timing_step(arguments, arguments.work)

    header, totals = read_spef(arguments.build / "5_2_route.spef", sample["nets"])
    if header.get("*C_UNIT") != "1 PF" or header.get("*R_UNIT") != "1 OHM":
        raise SystemExit(f"SPEF units {header.get('*C_UNIT')} and {header.get('*R_UNIT')}, expected 1 PF and 1 OHM")

    # Totals are wire only when the header says so and the capacitors add up to them.
    pin_cap = header.get("*DESIGN_FLOW", "")
    mismatched = [name for name, figures in totals.items()
                  if abs(figures["cap"] - figures["total"]) > 1e-3 * figures["total"] + 1e-9]
    if "PIN_CAP NONE" not in pin_cap or mismatched:
        raise SystemExit(f"SPEF totals may hold pin capacitance: DESIGN_FLOW {pin_cap}, "
                         f"{len(mismatched)} nets whose capacitors do not add up to the total")
    no_resistor = [name for name, figures in totals.items() if figures["resistors"] == 0]

    # Regression rows
    nets = {"SIGNAL": [], "CLOCK": []}
    for name, figures in sample["nets"].items():
        strange = set(figures["length"]) - set(LAYERS) | set(figures["vias"]) - set(CUTS)
        if strange:
            raise SystemExit(f"{name}: wire on {sorted(strange)}, outside the fitted layers")
        row = {"x": dict(figures["length"]), "guide": figures["guide"], "name": name,
               "length": sum(figures["length"].values()),
               "c": totals[name]["total"] * 1000, "r": totals[name]["res"]}
        row["x"].update({cut: float(count) for cut, count in figures["vias"].items()})
        row["x"]["terms"] = float(figures["terms"])
        nets[figures["kind"]].append(row)

    lines = [f"RC calibration of tsc_top, run {arguments.run} (generated by scripts/rc_calibration.py from "
             f"build/tsc_top/5_1_grt.odb, 5_2_route.odb and 5_2_route.spef, the platform's setRC.tcl and "
             f"rcx_patterns.rules, flow/common/open_corners.tcl and constraints/tsc_top.func.sdc)",
             ""]
    lines.append(f"The sample holds {arguments.signals} of the {sample['population']['SIGNAL']} routed signal nets "
                 f"and {arguments.clocks} of the {sample['population']['CLOCK']} routed clock nets (signal type in "
                 f"odb), drawn by Python's random.sample with seed {SEED} from the sorted names of the nets that "
                 f"have a wire and two or more pins. On {sample['patched']} of them the wire holds router patches, "
                 f"which the extraction leaves out, and the lengths are taken without them.")
    lines.append(f"The SPEF comes from {header.get('*PROGRAM', '?')} {header.get('*VERSION', '?')} with DESIGN_FLOW "
                 f"{pin_cap}, and on every sampled net the *CAP lines add up to the *D_NET total, so the total is "
                 f"wire capacitance alone (ground and coupling) and no pin capacitance is taken off. A net's R is "
                 f"the sum of its *RES, vias included.")
    if no_resistor:
        lines.append(f"{len(no_resistor)} sampled nets have no resistor in the SPEF and are fitted for C only.")
    lines.append(f"The estimate is setRC.tcl's layer figures for global-route parasitics and set_wire_rc for "
                 f"placement parasitics: signal {wires['signal'][0]:.1f} ohm/um and {wires['signal'][1]:.4f} fF/um, "
                 f"clock {wires['clock'][0]:.1f} ohm/um and {wires['clock'][1]:.4f} fF/um (the {clock_layer} "
                 f"figures, set in open_corners.tcl).")
    lines.append("")
    lines.append("Each net's total is fitted by non-negative least squares, unweighted, to its routed length per "
                 "layer (from dbWire), its via count per cut layer (R only) and its pin count. R is in ohm/um, "
                 "C in fF/um, with one standard error. The rules column is the first RESOVER entry of each layer "
                 "in rcx_patterns.rules.")
    lines.append("")

    fits = {}
    for kind, label in (("SIGNAL", "signal"), ("CLOCK", "clock")):
        kind_nets = nets[kind]
        with_resistors = [net for net in kind_nets if net["r"] > 0]
        c_fit = fit(kind_nets, LAYERS + ["terms"], "c", numpy)
        r_fit = fit(with_resistors, LAYERS + CUTS + ["terms"], "r", numpy)
        fits[kind] = (r_fit, c_fit)
        layer_table(f"{label.capitalize()} nets ({len(kind_nets)})", kind_nets,
                    r_fit[0], c_fit[0], r_fit[1], c_fit[1], layers, rules, lines)
        via_text = " ".join(f"{cut} {r_fit[0][cut]:.1f} (est {vias[cut]:.1f})" for cut in CUTS)
        lines.append(f"  vias, ohm each: {via_text}")
        lines.append(f"  per pin: {c_fit[0]['terms']:.3f} fF, {r_fit[0]['terms']:.1f} ohm")
        for name, (_, _, quality) in (("C", c_fit), ("R", r_fit)):
            lines.append(f"  {name} fit: R2 {quality['r2']:.4f}, rms {quality['rms']:.3g} "
                         f"{'fF' if name == 'C' else 'ohm'}, median |error| {quality['median']:.1f}%, "
                         f"90th percentile {quality['p90']:.1f}%")

        # Whole-net unit figures, as the placement estimate sees them
        length = sum(net["length"] for net in kind_nets)
        unit_c = sum(net["c"] for net in kind_nets) / length
        unit_r = sum(net["r"] for net in with_resistors) / sum(net["length"] for net in with_resistors)
        via_share = sum(sum(r_fit[0][cut] * net["x"].get(cut, 0.0) for cut in CUTS) for net in with_resistors) \
            / sum(net["r"] for net in with_resistors)
        estimate = wires[label]
        lines.append(f"  whole nets: {unit_r:.1f} ohm/um ({ratio(unit_r, estimate[0]):.2f} of the "
                     f"placement figure, with vias, which are {via_share * 100:.0f}% of the R), "
                     f"{unit_c:.4f} fF/um ({ratio(unit_c, estimate[1]):.2f})")

        # Detailed route against global route
        guided = [net for net in kind_nets if net["guide"]]
        if guided:
            routed = sum(net["length"] for net in guided)
            global_length = sum(sum(net["guide"].values()) for net in guided)
            factors = numpy.array([net["length"] / sum(net["guide"].values())
                                   for net in guided if sum(net["guide"].values()) > 0])
            per_layer = []
            for layer in LAYERS:
                layer_routed = sum(net["x"].get(layer, 0.0) for net in guided)
                layer_global = sum(net["guide"].get(layer, 0.0) for net in guided)
                if layer_routed or layer_global:
                    per_layer.append(f"{layer} {layer_routed:.0f}/{layer_global:.0f}")
            est_c = sum(sum(layers[layer][1] * value for layer, value in net["guide"].items()) for net in guided)
            resisted = [net for net in guided if net["r"] > 0]
            est_r = sum(sum(layers[layer][0] * value for layer, value in net["guide"].items()) for net in resisted)
            via_r = sum(sum(vias[cut] * net["x"].get(cut, 0.0) for cut in CUTS) for net in resisted)
            lines.append(f"  detailed route / global route length: {routed / global_length:.3f} in sum over "
                         f"{len(guided)} nets with guides, per net median {numpy.median(factors):.3f}, "
                         f"90th percentile {numpy.percentile(factors, 90):.3f}")
            lines.append(f"  per layer, routed/guide um: {', '.join(per_layer)}")
            lines.append(f"  extracted against setRC's layer figures on the guide lengths: "
                         f"C {sum(net['c'] for net in guided) / est_c:.3f}, R of the wires "
                         f"{(sum(net['r'] for net in resisted) - via_r) / est_r:.3f} "
                         f"(routed vias taken off at setRC's via figures)")
            long_nets = [net for net in guided if sum(net["guide"].values()) >= 20]
            if long_nets:
                c_ratios = numpy.array([net["c"] / sum(layers[layer][1] * value for layer, value in net["guide"].items())
                                        for net in long_nets])
                lines.append(f"  the same C ratio per net, {len(long_nets)} nets of 20 um or more: median "
                             f"{numpy.median(c_ratios):.3f}, 90th percentile {numpy.percentile(c_ratios, 90):.3f}, "
                             f"99th {numpy.percentile(c_ratios, 99):.3f}, largest {c_ratios.max():.3f}")
                fitted_c = c_fit[0]
                c_ratios = numpy.array([net["c"] / sum(fitted_c[layer] * value for layer, value in net["guide"].items())
                                        for net in long_nets])
                lines.append(f"  and with the fitted layer C instead: median {numpy.median(c_ratios):.3f}, "
                             f"90th percentile {numpy.percentile(c_ratios, 90):.3f}, "
                             f"99th {numpy.percentile(c_ratios, 99):.3f}, largest {c_ratios.max():.3f}")
        else:
            lines.append("  no guides could be read from 5_1_grt.odb for these nets")
        lines.append("")

    # Fitted figures as the flow would set them
    lines.append("Fitted signal figures as set_layer_rc (kohm/um, fF/um); a layer with too little wire keeps setRC's:")
    r_signal, c_signal = fits["SIGNAL"][0][0], fits["SIGNAL"][1][0]
    for layer in LAYERS[1:]:
        share = sum(net["x"].get(layer, 0.0) for net in nets["SIGNAL"]) / sum(net["length"] for net in nets["SIGNAL"])
        if share < 0.01 or r_signal[layer] == 0 or c_signal[layer] == 0:
            resistance, capacitance = layers[layer]
        else:
            resistance, capacitance = r_signal[layer], c_signal[layer]
        lines.append(f"  set_layer_rc -layer {layer} -resistance {resistance / 1000:.5E} "
                     f"-capacitance {capacitance:.5E}   ;# {share * 100:.1f}% of the sampled wire")
    lines.append("")

    if timing:
        extracted, placement, ideal = timing["extracted"], timing["placement"], timing["ideal"]
        lines.append("Timing of 5_2_route.odb at both corners (ps): its SPEF against estimate_parasitics -placement "
                     "(setRC.tcl, clock on M5) with the clocks propagated first, as the clock tree stage does, and "
                     "with the clocks still ideal at the estimate, the order of the global route stage. Each "
                     "session then reads the constraints again on the propagated tree.")
        lines.append(f"{'':28}{'extracted':>11}{'placement':>11}{'difference':>12}{'ideal':>9}")
        for key, label in (("slack_slow_max", "worst setup slack, slow"), ("slack_slow_min", "worst hold slack, slow"),
                           ("slack_fast_min", "worst hold slack, fast")):
            lines.append(f"{label:28}{extracted[key]:11.1f}{placement[key]:11.1f}"
                         f"{placement[key] - extracted[key]:12.1f}{ideal[key]:9.1f}")
        lines.append("")
        lines.append("Worst path of each figure")
        for key, label in (("slack_slow_max", "setup, slow"), ("slack_slow_min", "hold, slow"),
                           ("slack_fast_min", "hold, fast")):
            for mode, figures in (("extracted", extracted), ("placement", placement), ("ideal", ideal)):
                lines.append(f"  {label}, {mode}: {figures[key + '_path']}")
        lines.append("")
        for mode, figures in (("extracted", extracted), ("placement", placement), ("ideal", ideal)):
            drivers, macro_drivers, unloaded, clock_drivers = figures["unannotated"]
            lines.append(f"Unannotated drivers, {mode}: {drivers}, of them {macro_drivers} on macros "
                         f"({unloaded} of these drive no load) and {clock_drivers} on clock nets")
        lines.append("")
        lines.append(f"Clock arrival at 20 of {int(extracted['registers'])} standard-cell registers, rising edge at "
                     f"the slow corner, late and early (picked with Tcl srand({SEED}) from the sorted clock pins)")
        lines.append(f"{'register clock pin':66}{'ext late':>9}{'est late':>9}{'ext early':>10}{'est early':>10}"
                     f"{'ideal late':>11}")
        late_differences = []
        early_differences = []
        ideal_differences = []
        for pin in sorted(extracted["clock"]):
            ext_late, ext_early = extracted["clock"][pin]
            est_late, est_early = placement["clock"][pin]
            late_differences.append(est_late - ext_late)
            early_differences.append(est_early - ext_early)
            ideal_differences.append(ideal["clock"][pin][0] - ext_late)
            lines.append(f"{pin:66}{ext_late:9.1f}{est_late:9.1f}{ext_early:10.1f}{est_early:10.1f}"
                         f"{ideal['clock'][pin][0]:11.1f}")
        for label, differences in (("late", late_differences), ("early", early_differences),
                                   ("late, ideal at the estimate", ideal_differences)):
            lines.append(f"estimate less extracted, {label}: mean {numpy.mean(differences):.1f}, "
                         f"{min(differences):.1f} to {max(differences):.1f}, spread "
                         f"{max(differences) - min(differences):.1f}")
    else:
        lines.append("Timing comparison not run (--no-timing).")

    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
