#!/usr/bin/env python3
# Scan shift simulation of a level's gate-level netlist in Icarus, with the chains traced from the netlist.

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan" / "scan_flush_tb.sv"
MACROS = [ROOT / "macros" / "fakeram7_64x256.v", ROOT / "macros" / "fakeregfile_128x64.v"]
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The kit's models have no delay, so a flop whose clock passes more buffers or clock gates
# than its chain predecessor's can take the predecessor's new value in the same edge. Every
# flop and latch output is delayed by this much in simulation to avoid that race.
CLOCK_TO_Q_NS = 0.01

SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
OTHER_FLOP = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUFx\w+|HB\d\w*)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INVx\w+_ASAP7_75t_\w+$")
FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


class NetlistError(Exception):
    pass


# Verilog netlists
# Only the structural subset that write_verilog and the macro models use is read. Any
# other statement or character stops the check with its line number.

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # name -> (direction, range or None)
        self.wires = {}          # name -> range or None
        self.instances = []      # (master, name, {pin: expression}, line)
        self.assigns = []        # (left expression, right expression, line)

    def width_range(self, name):
        if name in self.ports:
            return self.ports[name][1]
        return self.wires.get(name)

    def bits(self, expression, line):
        # An expression is a list of parts, most significant first
        result = []
        for part in expression:
            if part[0] == "constant":
                result += [("'" + bit, None) for bit in part[1]]
                continue
            name = part[1]
            if name not in self.ports and name not in self.wires:
                raise NetlistError(f"{self.name}:{line}: undeclared net {name}")
            span = self.width_range(name)
            if part[0] == "whole" and span is None:
                result.append((name, None))
                continue
            if span is None:
                raise NetlistError(f"{self.name}:{line}: {name} is a scalar")
            msb, lsb = span if part[0] == "whole" else (part[2], part[2]) if part[0] == "select" else part[2:]
            if not all(min(span) <= index <= max(span) for index in (msb, lsb)):
                raise NetlistError(f"{self.name}:{line}: {name}[{msb}:{lsb}] is out of range")
            step = -1 if msb >= lsb else 1
            result += [(name, index) for index in range(msb, lsb + step, step)]
        return result


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", -1)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind) \
                or token[0] == "end":
            expected = value or "/".join(kind or ())
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        return self.take(kind=("name", "escaped"))[1]

    def number(self):
        return int(self.take(kind=("number",))[1])

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            parts = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                parts += self.expression()
            self.take("}")
            return parts
        if token[0] == "number":
            return [constant(self.take()[1], self.path, token[2])]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return [("slice", name, msb, lsb)]
            self.take("]")
            return [("select", name, msb)]
        return [("whole", name)]

    def names(self):
        names = [self.identifier()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        return names

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.identifier())
            if self.peek()[1] == "(":
                self.take("(")
                if self.peek()[1] != ")":
                    module.port_order.append(self.identifier())
                    while self.peek()[1] == ",":
                        self.take(",")
                        module.port_order.append(self.identifier())
                self.take(")")
            self.take(";")
            self.items(module)
            modules[module.name] = module
        return modules

    def items(self, module):
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout"):
                self.take()
                if self.peek()[1] in ("wire", "reg"):
                    self.take()
                span = self.range() if self.peek()[1] == "[" else None
                for name in self.names():
                    module.ports[name] = (value, span)
            elif value == "wire":
                self.take()
                span = self.range() if self.peek()[1] == "[" else None
                for name in self.names():
                    module.wires[name] = span
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right, line))
            elif kind in ("name", "escaped"):
                master = self.identifier()
                name = self.identifier()
                self.take("(")
                connections = {}
                while self.peek()[1] == ".":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    connections[pin] = self.expression() if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, connections, line))
            else:
                raise NetlistError(f"{self.path}:{line}: unparsed statement at {value!r}")


def constant(text, path, line):
    match = re.fullmatch(r"(\d*)'([bB])([01xXzZ_]+)", text)
    if not match:
        raise NetlistError(f"{path}:{line}: unsupported constant {text}")
    bits = match.group(3).replace("_", "").lower()
    width = int(match.group(1) or len(bits))
    return ("constant", bits.rjust(width, "0")[-width:])


def read_netlist(path):
    if not Path(path).is_file():
        raise NetlistError(f"{path}: no such netlist")
    text = Path(path).read_text()
    return Parser(tokenize(text, path), path).modules()


# Cell and macro pins
# The kit's models are read for their port lists only, with a lighter scan than the
# netlist parser because their bodies hold primitives, UDPs and specify blocks.

def model_pins(paths):
    pins = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"{path}: no such model file")
        module = None
        for line in Path(path).read_text().splitlines():
            line = line.split("//")[0]
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                pins[module] = {}
                continue
            if module is None:
                continue
            if re.match(r"\s*endmodule", line):
                module = None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?(\[(\d+):(\d+)\]\s*)?([\w\s,]+);", line)
            if match:
                span = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
                for name in match.group(5).split(","):
                    pins[module][name.strip()] = (match.group(1), span)
    return pins


def base_master(master):
    match = FLAVOR.match(master)
    return match.group(1) + "R" if match else master


# Connectivity of one module

class Level:
    def __init__(self, module, pins, path):
        self.module = module
        self.path = path
        self.masters = {}
        self.loads = defaultdict(list)      # bit -> [(instance, pin, pin bit)]
        self.drivers = defaultdict(list)    # bit -> [description]
        self.outputs = {}                   # (instance, pin, pin bit) -> bit
        self.inputs = {}                    # (instance, pin, pin bit) -> bit
        self.aliases = defaultdict(list)    # right bit -> [left bit]
        self.alias_source = {}              # left bit -> right bit
        self.errors = []

        for name, (direction, span) in module.ports.items():
            for bit in module.bits([("whole", name)], 0):
                if direction == "input":
                    self.drivers[bit].append(f"port {name}")

        for master, name, connections, line in module.instances:
            self.masters[name] = master
            ports = pins.get(master) or pins.get(base_master(master))
            if ports is None:
                raise NetlistError(f"{path}:{line}: no model of {master}")
            for pin, expression in connections.items():
                if pin not in ports:
                    raise NetlistError(f"{path}:{line}: {master} has no pin {pin}")
                direction, span = ports[pin]
                bits = module.bits(expression, line)
                indices = [None] if span is None else \
                    list(range(span[0], span[1] - 1, -1) if span[0] >= span[1] else range(span[0], span[1] + 1))
                if len(bits) != len(indices):
                    raise NetlistError(f"{path}:{line}: {name}.{pin} takes {len(indices)} bits, given {len(bits)}")
                for bit, index in zip(bits, indices):
                    key = (name, pin, index)
                    if direction == "output":
                        self.outputs[key] = bit
                        if not bit[0].startswith("'"):
                            self.drivers[bit].append(f"{name}.{pin}")
                    else:
                        self.inputs[key] = bit
                        self.loads[bit].append(key)

        for left, right, line in module.assigns:
            left_bits = module.bits(left, line)
            right_bits = module.bits(right, line)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{path}:{line}: assignment widths differ")
            for target, source in zip(left_bits, right_bits):
                self.drivers[target].append(f"assign from {bit_name(source)}")
                self.aliases[source].append(target)
                self.alias_source[target] = source

        for bit, drivers in self.drivers.items():
            if len(drivers) > 1:
                self.errors.append(f"net {bit_name(bit)} has {len(drivers)} drivers: {', '.join(drivers)}")

        self.scan_outputs = set(self.port_bits("scan_out"))
        self.driver_of = {}
        for key, bit in self.outputs.items():
            self.driver_of.setdefault(bit, key)

    def output_bit(self, instance, pin, index=None):
        return self.outputs.get((instance, pin, index))

    def input_bit(self, instance, pin, index=None):
        return self.inputs.get((instance, pin, index))

    def port_bits(self, name):
        return self.module.bits([("whole", name)], 0) if name in self.module.ports else []


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# Chain tracing
# From a net, the search follows buffers, inverters and assignments to the scan inputs
# and ports that it reaches. Exactly one of these must be found, or the chain is broken
# or forks.

def next_stage(level, bit, tile_chains):
    found = []
    pending = [(bit, 0)]
    seen = set()
    while pending:
        bit, inversions = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in level.scan_outputs:
            found.append(("port", bit[1], inversions))
        for target in level.aliases.get(bit, []):
            pending.append((target, inversions))
        for instance, pin, index in level.loads.get(bit, []):
            master = level.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif master == "tsc_tile" and tile_chains is not None and pin == "scan_in":
                found.append(("tile", (instance, index), inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = level.output_bit(instance, "Y")
                if output is not None:
                    pending.append((output, inversions + bool(INVERTER.match(master))))
    return found


def trace_chains(level, tile_chains=None):
    chains = []
    errors = []
    on_chain = {}
    scan_in = level.port_bits("scan_in")
    if not scan_in or not level.port_bits("scan_out"):
        return [], ["no scan_in or scan_out port"], on_chain
    for bit in sorted(scan_in, key=lambda bit: bit[1]):
        chain = {"chain": bit[1], "flops": [], "length": 0, "inversions": 0, "end": None, "error": None}
        current = bit
        while True:
            found = next_stage(level, current, tile_chains)
            if len(found) != 1:
                where = chain["flops"][-1] if chain["flops"] else f"scan_in[{bit[1]}]"
                targets = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                chain["error"] = f"after {where} the chain reaches {targets}"
                break
            kind, name, inversions = found[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["end"] = name
                if name != bit[1]:
                    chain["error"] = f"scan_in[{bit[1]}] reaches scan_out[{name}]"
                break
            if kind == "tile":
                instance, index = name
                tile = tile_chains[index]
                chain["flops"].append(f"{instance}/{tile['last']}")
                chain["first"] = chain.get("first") or f"{instance}/{tile['first']}"
                chain["length"] += tile["length"]
                chain["inversions"] += tile["inversions"]
                current = level.output_bit(instance, "scan_out", index)
                if current is None:
                    chain["error"] = f"{instance}.scan_out[{index}] is unconnected"
                    break
                continue
            if name in on_chain:
                chain["error"] = f"{name} is reached twice (already on chain {on_chain[name]})"
                break
            on_chain[name] = bit[1]
            chain["flops"].append(name)
            chain["first"] = chain.get("first") or name
            chain["length"] += 1
            chain["inversions"] += 1
            current = level.output_bit(name, "QN")
            if current is None:
                chain["error"] = f"{name}.QN is unconnected"
                break
        chain["last"] = chain["flops"][-1] if chain["flops"] else None
        if chain["error"]:
            errors.append(f"chain {bit[1]}: {chain['error']}")
        chains.append(chain)

    for instance, master in level.masters.items():
        if SCAN_FLOP.match(master) and instance not in on_chain:
            errors.append(f"{instance} is on no chain")
        elif OTHER_FLOP.match(master) and not SCAN_FLOP.match(master):
            errors.append(f"{instance} ({master}) is not a scan flop")
    return chains, errors, on_chain


def check_scan_enable(level):
    # Every scan flop, clock gate and tile takes scan_en, true, through buffers and inverters
    enable = set(level.port_bits("scan_en"))
    if not enable:
        return ["no scan_en port"], 0
    memo = {}

    def inversions(bit):
        path = []
        while bit not in memo:
            path.append(bit)
            if bit in enable:
                memo[bit] = 0
                break
            if bit in level.alias_source:
                bit = level.alias_source[bit]
                continue
            driver = level.driver_of.get(bit)
            master = level.masters[driver[0]] if driver else ""
            source = level.input_bit(driver[0], "A") if BUFFER.match(master) or INVERTER.match(master) else None
            if source is None:
                memo[bit] = None
                break
            bit = source
        result = memo[bit]
        for step in reversed(path):
            if step != bit and result is not None:
                driver = level.driver_of.get(step)
                result += bool(driver and INVERTER.match(level.masters[driver[0]]))
            memo[step] = result
        return memo[path[0]] if path else result

    errors = []
    count = 0
    for instance, master in level.masters.items():
        if SCAN_FLOP.match(master) or CLOCK_GATE.match(master):
            pin = "SE"
        elif master == "tsc_tile":
            pin = "scan_en"
        else:
            continue
        count += 1
        bit = level.input_bit(instance, pin)
        found = inversions(bit) if bit is not None else None
        if found is None or found % 2:
            errors.append(f"{instance}.{pin} does not take scan_en" if found is None
                          else f"{instance}.{pin} takes scan_en inverted")
    return errors, count


def stitch_report(path):
    chains = {}
    current = None
    if not Path(path).is_file():
        raise NetlistError(f"{path}: no such stitching report")
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"chain (\d+)", line)
        if match:
            current = int(match.group(1))
            chains[current] = []
        elif line and current is not None:
            chains[current].append(line.replace("\\", ""))
        elif line and not re.fullmatch(r"chain \d+: \d+ flops, .* to .*", line):
            raise NetlistError(f"{path}: unparsed line {line!r}")
    if not chains:
        raise NetlistError(f"{path}: no chain listed")
    return chains


# Simulation files

def write_cells(path, masters, pins):
    lines = ["// Threshold flavours of the kit's cells as wrappers of the RVT models, written by scripts/scan_flush.py", ""]
    for master in sorted(masters):
        if not FLAVOR.match(master) or master in pins:
            continue
        base = base_master(master)
        if base not in pins:
            raise NetlistError(f"no model of {base} for {master}")
        ports = pins[base]
        lines.append(f"module {master} ({', '.join(ports)});")
        for name, (direction, span) in ports.items():
            lines.append(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for name in ports)
        lines.append(f"  {base} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def write_sequential(path, source, pins):
    # The kit's flops and latches are renamed, and a wrapper under each original name delays the outputs
    text = Path(source).read_text()
    names = [name for name in re.findall(r"^module\s+(\w+)", text, re.M) if not CLOCK_GATE.match(name)]
    if not names:
        raise NetlistError(f"{source}: no flop or latch model")
    text = re.sub(r"^(module\s+)(\w+)",
                  lambda match: match.group(0) + ("_undelayed" if match.group(2) in names else ""), text, flags=re.M)
    lines = [f"// Flops and latches of {Path(source).name} with {CLOCK_TO_Q_NS} ns on their outputs, "
             "written by scripts/scan_flush.py", "", text, "`timescale 1ns/1ps", ""]
    for name in names:
        ports = pins[name]
        outputs = [port for port, (direction, _) in ports.items() if direction == "output"]
        lines.append(f"module {name} ({', '.join(ports)});")
        for port, (direction, span) in ports.items():
            lines.append(f"  {direction} {port};")
        for port in outputs:
            lines.append(f"  wire model_{port};")
        connections = ", ".join(f".{port}(model_{port})" if port in outputs else f".{port}({port})" for port in ports)
        lines.append(f"  {name}_undelayed model ({connections});")
        for port in outputs:
            lines.append(f"  assign #{CLOCK_TO_Q_NS} {port} = model_{port};")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def write_dut(path, module):
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in module.ports:
            raise NetlistError(f"{module.name} has no port {name}")
    width = len(module.bits([("whole", "scan_in")], 0))
    connections = []
    for name in module.port_order:
        direction, span = module.ports[name]
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    text = (f"// Shift-mode harness of {module.name}, written by scripts/scan_flush.py\n\n"
            f"module scan_dut (input clk, input scan_en, input [{width - 1}:0] scan_in, output [{width - 1}:0] scan_out);\n"
            f"  {module.name} dut (\n    " + ",\n    ".join(connections) + ");\n"
            "endmodule\n")
    Path(path).write_text(text)


def stimulus(chains, seed):
    # Two runs from the same start shift 0110 and pseudo-random bits. Each chain takes 64
    # bits more than its length and then zeros, so the tiles fall quiet while the top's
    # longer chains drain. Icarus spends most of the top's run in the tiles.
    cycles = 2 * max(chain["length"] for chain in chains) + 68
    generator = random.Random(seed)
    streams = {"flush": [], "random": []}
    actives = [chain["length"] + 64 for chain in chains]
    for active in actives:
        streams["flush"].append([(0, 1, 1, 0)[cycle % 4] for cycle in range(active)] + [0] * (cycles - active))
        streams["random"].append([generator.getrandbits(1) for _ in range(active)] + [0] * (cycles - active))
    return streams, actives, cycles


# Icarus ignores specify blocks, so its notes on them are expected
COMPILE_NOTES = re.compile(r".*: sorry: ifnone with an edge-sensitive path is not supported\.$")
RUN_NOTES = re.compile(r"SCAN SHIFT DONE \d+ cycles$|.*: \$finish called at \d+ \(1ps\)$")


def unexpected_lines(path, allowed):
    return [line for line in Path(path).read_text().splitlines() if line.strip() and not allowed.match(line)]


def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            file.write(f"{error}\n")
            status = "not run"
    return status, time.monotonic() - start


def run_parallel(commands, timeout):
    # The runs share nothing but the compiled model, so they go side by side
    start = time.monotonic()
    processes = {}
    statuses = {}
    for name, (command, log) in commands.items():
        file = open(log, "w")
        try:
            processes[name] = (subprocess.Popen(command, stdout=file, stderr=subprocess.STDOUT), file)
        except OSError as error:
            file.write(f"{error}\n")
            file.close()
            statuses[name] = "not run"
    for name, (process, file) in processes.items():
        try:
            statuses[name] = process.wait(timeout=max(1.0, timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            statuses[name] = "time-out"
        file.close()
    return statuses, time.monotonic() - start


def observed_delay(streams, actives, observed):
    # The input and shift that explain the recorded bits, for the report of a failing chain
    for delay in range(1, len(observed)):
        for source, (stream, active) in enumerate(zip(streams, actives)):
            end = min(delay + active, len(observed))
            window = range(max(delay, end - 200), end)
            if len(window) < 64 or any(observed[cycle] not in "01" for cycle in window):
                continue
            for invert in (0, 1):
                if all(int(observed[cycle]) == stream[cycle - delay] ^ invert for cycle in window):
                    return source, delay, invert
    return None


def simulate(args, out, module, netlists, expected, pins, masters, log_lines):
    cells = out / "cells_flavours.v"
    dut = out / "scan_dut.v"
    write_cells(cells, masters, pins)
    write_dut(dut, module)

    streams, actives, cycles = stimulus(expected, args.seed)
    width = len(expected)
    for phase, bits in streams.items():
        with open(out / f"{phase}.mem", "w") as file:
            for cycle in range(cycles):
                file.write("".join(str(bits[chain][cycle]) for chain in reversed(range(width))) + "\n")
    log_lines.append(f"stimulus: {cycles} cycles, in one run 0110 and in another pseudo-random bits (seed {args.seed}), "
                     f"each for 64 cycles more than the chain's length, then zeros")

    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    sequential = out / "cells_sequential.v"
    sources = [kit / name for name in KIT_MODELS] + [cells] + MACROS + [dut] + [Path(path) for path in netlists] + [BENCH]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        return None, [f"missing file {path}" for path in missing]
    try:
        write_sequential(sequential, kit / SEQUENTIAL_MODELS, pins)
    except NetlistError as error:
        return None, [str(error)]
    sources[KIT_MODELS.index(SEQUENTIAL_MODELS)] = sequential

    simulator = out / "scan_flush.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(simulator), "-s", "scan_flush_tb",
                       f"-Pscan_flush_tb.CHAINS={width}", f"-Pscan_flush_tb.CYCLES={cycles}"] + [str(path) for path in sources]
    (out / "compile.cmd").write_text(" ".join(compile_command) + "\n")
    status, seconds = run(compile_command, out / "compile.log", args.timeout)
    log_lines.append(f"iverilog: exit {status}, {seconds:.1f} s")
    if status != 0:
        return None, [f"iverilog failed ({status}), see {out / 'compile.log'}"]
    unexpected = unexpected_lines(out / "compile.log", COMPILE_NOTES)
    if unexpected:
        return None, [f"iverilog: {line}" for line in unexpected[:10]]

    commands = {}
    for phase in streams:
        observed = out / f"{phase}.observed"
        if observed.exists():
            observed.unlink()
        command = ["vvp", "-n", str(simulator), f"+stimulus={out / (phase + '.mem')}", f"+observed={observed}"]
        (out / f"{phase}.cmd").write_text(" ".join(command) + "\n")
        commands[phase] = (command, out / f"{phase}.log")
    statuses, seconds = run_parallel(commands, args.timeout)
    log_lines.append(f"vvp: {', '.join(f'{phase} exit {status}' for phase, status in statuses.items())}, {seconds:.1f} s")

    errors = []
    columns = {}
    for phase in streams:
        log = out / f"{phase}.log"
        observed = out / f"{phase}.observed"
        if statuses[phase] != 0 or "SCAN SHIFT DONE" not in log.read_text():
            errors.append(f"vvp {phase} run failed ({statuses[phase]}), see {log}")
            continue
        unexpected = unexpected_lines(log, RUN_NOTES)
        if unexpected:
            errors += [f"vvp {phase}: {line}" for line in unexpected[:10]]
            continue
        rows = observed.read_text().split() if observed.is_file() else []
        if len(rows) != cycles + 1 or any(not re.fullmatch(r"[01xz]{%d}" % width, row) for row in rows):
            errors.append(f"{observed}: expected {cycles + 1} rows of {width} bits")
            continue
        columns[phase] = ["".join(row[width - 1 - chain] for row in rows) for chain in range(width)]
    if errors:
        return None, errors

    # A bit shifted in before rising edge k leaves the chain before the sample at k + length
    results = []
    for chain in expected:
        index = chain["chain"]
        length = chain["length"]
        inverted = chain["inversions"] % 2
        result = {"chain": index, "checked": 0, "unknown": 0, "wrong": 0, "first_wrong": None}
        for phase, column in columns.items():
            stream = streams[phase][index][:cycles]
            observed = column[index]
            window = range(length, cycles + 1)
            result["checked"] += len(window)
            result["unknown"] += sum(1 for cycle in window if observed[cycle] not in "01")
            wrong = [cycle for cycle in window
                     if observed[cycle] in "01" and int(observed[cycle]) != stream[cycle - length] ^ inverted]
            result["wrong"] += len(wrong)
            if wrong and result["first_wrong"] is None:
                result["first_wrong"] = f"{phase} cycle {wrong[0]}"
            if phase == "random" and (wrong or result["unknown"]):
                result["seen"] = observed_delay(streams[phase], actives, observed)
        results.append(result)
    return results, []


# Report

def report_chains(chains, results, traced_only, log_lines):
    by_chain = {result["chain"]: result for result in results or []}
    log_lines.append("")
    log_lines.append(f"{'chain':>5}  {'ports':<24} {'flops':>5} {'inversions':>10}  {'scan_out':<9} {'bits':>6}  result")
    failed = 0
    for chain in chains:
        index = chain["chain"]
        parity = "inverted" if chain["inversions"] % 2 else "true"
        result = by_chain.get(index)
        problems = [f"trace: {chain['error']}"] if chain.get("error") else []
        if result is None and not traced_only:
            problems.append("not simulated")
        elif result and (result["unknown"] or result["wrong"]):
            problem = f"simulation at scan_out[{index}]: {result['wrong']} wrong, {result['unknown']} X"
            if result["first_wrong"]:
                problem += f", first at {result['first_wrong']}"
            if result.get("seen"):
                source, delay, invert = result["seen"]
                problem += f", scan_out shows scan_in[{source}] {'inverted ' if invert else ''}after {delay} cycles"
            problems.append(problem)
        verdict = f"FAIL ({'; '.join(problems)})" if problems else "traced" if traced_only else "pass"
        failed += bool(problems)
        ports = f"scan_in[{index}]>scan_out[{chain['end'] if chain['end'] is not None else '?'}]"
        checked = result["checked"] if result else 0
        log_lines.append(f"{index:>5}  {ports:<24} {chain['length']:>5} {chain['inversions']:>10}  {parity:<9} "
                         f"{checked:>6}  {verdict}")
    log_lines.append("")
    log_lines.append(f"{'chain':>5}  {'first flop':<44} last flop")
    for chain in chains:
        log_lines.append(f"{chain['chain']:>5}  {chain.get('first') or '-':<44} {chain.get('last') or '-'}")
    return failed


def check_level(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log_lines = []
    failures = []

    def finish():
        verdict = "PASS" if not failures else "FAIL"
        for failure in failures:
            log_lines.append(f"error: {failure}")
        log_lines.append(f"SCAN {'TRACE' if args.trace_only else 'FLUSH'} {verdict}: {args.level} {args.netlist}")
        text = "\n".join(log_lines) + "\n"
        (out / "report.txt").write_text(text)
        print(text, end="")
        return 0 if not failures else 1

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            failures.append(f"{tool} is not installed")
    kit = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "verilog" / "stdcell"
    try:
        pins = model_pins([kit / name for name in KIT_MODELS] + MACROS)
        tile_chains = None
        netlists = [args.netlist]
        tile_modules = {}
        if args.level == "top":
            netlists.append(args.tile_netlist)
            start = time.monotonic()
            tile_modules = read_netlist(args.tile_netlist)
            if "tsc_tile" not in tile_modules:
                raise NetlistError(f"{args.tile_netlist} has no module tsc_tile")
            tile_level = Level(tile_modules["tsc_tile"], pins, args.tile_netlist)
            traced, errors, _ = trace_chains(tile_level)
            errors += tile_level.errors
            if errors:
                failures += [f"tsc_tile: {error}" for error in errors]
            tile_chains = {chain["chain"]: chain for chain in traced}
            log_lines.append(f"tile netlist {args.tile_netlist}: {len(tile_level.masters)} instances, chains "
                             + ", ".join(f"{chain['length']}" for chain in traced)
                             + f" flops ({time.monotonic() - start:.1f} s)")
            pins["tsc_tile"] = tile_modules["tsc_tile"].ports

        start = time.monotonic()
        modules = read_netlist(args.netlist)
        name = "tsc_tile" if args.level == "tile" else "tsc_top"
        if name not in modules:
            raise NetlistError(f"{args.netlist} has no module {name}")
        level = Level(modules[name], pins, args.netlist)
        chains, errors, on_chain = trace_chains(level, tile_chains)
        enable_errors, enable_count = check_scan_enable(level)
        failures += level.errors + errors + enable_errors
        log_lines.insert(0, f"{args.level} netlist {args.netlist}: {len(level.masters)} instances, "
                         f"{len(on_chain)} own scan flops on {len(chains)} chains, "
                         f"{enable_count} scan enables checked ({time.monotonic() - start:.1f} s)")
    except NetlistError as error:
        failures.append(str(error))
        return finish()

    if args.chains_report:
        try:
            listed = stitch_report(args.chains_report)
            for index, names in listed.items():
                traced = next((chain["flops"] for chain in chains if chain["chain"] == index), [])
                if traced != names:
                    position = next((i for i, (a, b) in enumerate(zip(traced, names)) if a != b),
                                    min(len(traced), len(names)))
                    failures.append(f"chain {index} differs from {args.chains_report} at flop {position + 1} "
                                    f"({len(traced)} flops traced, {len(names)} listed)")
            log_lines.append(f"stitching report {args.chains_report}: {len(listed)} chains compared")
        except NetlistError as error:
            failures.append(str(error))

    if args.first_stage:
        positions = [(chain["chain"], chain["flops"].index(args.first_stage) + 1)
                     for chain in chains if args.first_stage in chain["flops"]]
        if not positions:
            failures.append(f"{args.first_stage} is on no chain")
        else:
            log_lines.append(f"{args.first_stage}: chain {positions[0][0]}, flop {positions[0][1]} "
                             f"of {chains[positions[0][0]]['length']}")
    last_flops = [(chain["chain"], chain["last"]) for chain in chains if chain["last"]]
    for index, last in last_flops:
        if re.search(args.not_last, last.split("/")[-1]):
            failures.append(f"chain {index} ends on {last}")
    log_lines.append(f"last flops matching /{args.not_last}/: "
                     f"{sum(bool(re.search(args.not_last, last.split('/')[-1])) for _, last in last_flops)}")

    expected = chains
    if args.expect:
        expected = json.loads(Path(args.expect).read_text())
        if len(expected) != len(chains):
            failures.append(f"{len(chains)} chains traced, {len(expected)} expected")
        for chain, wanted in zip(chains, expected):
            if (chain["length"], chain["inversions"] % 2) != (wanted["length"], wanted["inversions"] % 2):
                failures.append(f"chain {chain['chain']}: traced {chain['length']} flops, "
                                f"{chain['inversions']} inversions; expected {wanted['length']}, {wanted['inversions']}")
        log_lines.append(f"expected chains from {args.expect}")
    (out / "chains.json").write_text(json.dumps(
        [{key: chain[key] for key in ("chain", "length", "inversions", "first", "last")} for chain in chains
         if not chain.get("error")], indent=1) + "\n")

    results = None
    if args.trace_only:
        log_lines.append("simulation not run (trace only)")
    elif any(chain["length"] == 0 for chain in expected):
        failures.append("a chain has no flop, so nothing is simulated")
    else:
        masters = set(level.masters.values())
        for module in tile_modules.values():
            masters |= {master for master, _, _, _ in module.instances}
        results, errors = simulate(args, out, level.module, netlists, expected, pins, masters, log_lines)
        failures += errors

    table_chains = [dict(chain, **{k: wanted[k] for k in ("length", "inversions")}) if args.expect else chain
                    for chain, wanted in zip(chains, expected)]
    failed = report_chains(table_chains, results, args.trace_only, log_lines)
    if failed:
        failures.append(f"{failed} of {len(chains)} chains failed")
    return finish()


# Self-test on a broken tile netlist

def swap_scan_inputs(source, target, first, second):
    # The SI connections of two flops are exchanged
    text = Path(source).read_text()
    spans = []
    for name in (first, second):
        token = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name
        header = re.search(r"^ \S+ " + re.escape(token) + r"\s+\(", text, re.M)
        if not header:
            raise NetlistError(f"{name} not found in {source}")
        end = text.find(";", header.end())
        connection = re.compile(r"\.SI\(([^()]*)\)").search(text, header.end(), end)
        if not connection:
            raise NetlistError(f"{name} has no SI connection")
        spans.append((connection.start(1), connection.end(1), connection.group(1)))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(spans)
    Path(target).write_text(text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:])


def selftest(args):
    # The check must fail, in the trace and in simulation, on a copy of the tile with chains 0 and 1 crossed
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []

    def finish(passed, reason):
        lines.append(f"SCAN SELFTEST {'PASS' if passed else 'FAIL'}: {reason}")
        print(lines[-1])
        (out / "selftest.txt").write_text("\n".join(lines) + "\n")
        return 0 if passed else 1

    good = argparse.Namespace(**dict(vars(args), level="tile", trace_only=True, expect=None, first_stage=None,
                                     out=str(out / "good")))
    if check_level(good) != 0:
        return finish(False, f"{args.netlist} does not trace cleanly")
    try:
        listed = stitch_report(args.chains_report)
        first = listed[0][len(listed[0]) // 3]
        second = listed[1][2 * len(listed[1]) // 3]
        bad_netlist = out / "tsc_tile_swapped.v"
        swap_scan_inputs(args.netlist, bad_netlist, first, second)
    except (NetlistError, KeyError) as error:
        return finish(False, f"no swapped netlist: {error}")
    lines.append(f"{bad_netlist}: SI of {first} (chain 0) and of {second} (chain 1) exchanged")
    print(lines[-1])

    bad = argparse.Namespace(**dict(vars(args), level="tile", trace_only=False, first_stage=None,
                                    expect=str(out / "good" / "chains.json"), netlist=str(bad_netlist),
                                    out=str(out / "swapped")))
    status = check_level(bad)
    rows = {int(line.split()[0]): line for line in (out / "swapped" / "report.txt").read_text().splitlines()
            if re.match(r"\s+\d+\s+scan_in", line)}
    crossed = all("trace:" in rows.get(chain, "") and "simulation at" in rows.get(chain, "") for chain in (0, 1))
    untouched = all(rows.get(chain, "").endswith(" pass") for chain in (2, 3))
    if status == 1 and crossed and untouched:
        return finish(True, "the swapped netlist fails on chains 0 and 1, in the trace and in simulation, and passes on 2 and 3")
    return finish(False, "the swapped netlist was not caught as expected")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist, with its chains traced")
    parser.add_argument("level", choices=("tile", "top", "selftest"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="tsc_tile netlist, for the top")
    parser.add_argument("--chains-report", help="stitching report to compare the traced chains with")
    parser.add_argument("--first-stage", help="reset synchronizer's first flop, which must not end a chain")
    parser.add_argument("--not-last", default="rst_n_meta")
    parser.add_argument("--expect", help="chains.json of another run, whose lengths and parities are expected")
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.level == "top" and not args.tile_netlist:
        parser.error("the top needs --tile-netlist")
    if args.level == "selftest" and not args.chains_report:
        parser.error("the self-test needs --chains-report")
    if args.level == "selftest":
        return selftest(args)
    return check_level(args)


if __name__ == "__main__":
    sys.exit(main())
