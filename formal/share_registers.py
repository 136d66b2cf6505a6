#!/usr/bin/env python3
"""Cut a flattened miter at its matched registers, for a solver that cannot see two copies as one.

For every matched register name N, the mutant's register (gate.N) keeps its
own output on a new net, and everything that read gate.N reads gold.N
instead. An assertion gold.N == own output is added for every cycle but the
first, where it is an assumption (both copies power up alike). The mutant's
logic then repeats the unmutated logic on the same nets, and opt_merge folds
it away, except in the cone of the registers that are not matched.

This is the cut-point method of equivalence checkers. It is exact: while every
added assertion holds, the mutant's logic sees the values that its own
registers hold, so a run in which the copies first part at some register is
a run in which the added assertion for it fails in the same cycle.
"""

import argparse
import json
import sys

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$ff", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def width(value):
    return format(value, "032b")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--names", required=True, help="file with one register name a line")
    parser.add_argument("--first", default="first_cycle", help="the harness's first-cycle flag")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.json))
    module = design["modules"][args.top]
    nets = module["netnames"]
    cells = module["cells"]
    names = [line.strip() for line in open(args.names) if line.strip()]

    if args.first not in nets or len(nets[args.first]["bits"]) != 1:
        sys.exit(f"share_registers: no one-bit {args.first} in {args.top}")
    first = nets[args.first]["bits"][0]

    next_bit = 1 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))
    drivers = {}
    for cell_name, cell in cells.items():
        if cell["type"] in FLOPS:
            for index, bit in enumerate(cell["connections"]["Q"]):
                drivers[bit] = (cell_name, index)

    replace = {}
    checks = []
    for name in names:
        gold_name, gate_name = f"{args.gold}.{name}", f"{args.gate}.{name}"
        if gold_name not in nets or gate_name not in nets:
            sys.exit(f"share_registers: {name} is not in both copies")
        gold_bits, gate_bits = nets[gold_name]["bits"], nets[gate_name]["bits"]
        own_bits, shared_bits = [], []
        for gold_bit, gate_bit in zip(gold_bits, gate_bits):
            if not isinstance(gate_bit, int) or gate_bit == gold_bit or gate_bit in replace:
                continue
            if gate_bit not in drivers:
                sys.exit(f"share_registers: {gate_name} bit {gate_bit} is not a register output")
            own = next_bit
            next_bit += 1
            cell_name, index = drivers[gate_bit]
            cells[cell_name]["connections"]["Q"][index] = own
            replace[gate_bit] = gold_bit
            own_bits.append(own)
            shared_bits.append(gold_bit)
        if own_bits:
            checks.append((name, shared_bits, own_bits))

    # Every reader of a cut register reads the unmutated copy's
    for cell in cells.values():
        for port, direction in cell["port_directions"].items():
            if direction != "output":
                cell["connections"][port] = [replace.get(bit, bit) for bit in cell["connections"][port]]
    for port in module["ports"].values():
        if port["direction"] == "output":
            port["bits"] = [replace.get(bit, bit) for bit in port["bits"]]
    for net in nets.values():
        net["bits"] = [replace.get(bit, bit) for bit in net["bits"]]
    for name, shared_bits, own_bits in checks:
        nets[f"{args.gate}.{name}"]["bits"] = own_bits

    not_first = next_bit
    next_bit += 1
    cells["$share$not_first"] = {
        "hide_name": 1, "type": "$not", "attributes": {},
        "parameters": {"A_SIGNED": width(0), "A_WIDTH": width(1), "Y_WIDTH": width(1)},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": [first], "Y": [not_first]},
    }
    for number, (name, shared_bits, own_bits) in enumerate(checks):
        same = next_bit
        next_bit += 1
        size = len(own_bits)
        cells[f"$share$eq{number}"] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": width(0), "A_WIDTH": width(size), "B_SIGNED": width(0),
                           "B_WIDTH": width(size), "Y_WIDTH": width(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": shared_bits, "B": own_bits, "Y": [same]},
        }
        nets[f"share_same.{name}"] = {"hide_name": 0, "bits": [same], "attributes": {}}
        cells[f"share_match.{name}"] = {
            "hide_name": 0, "type": "$assert", "attributes": {}, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [same], "EN": [not_first]},
        }
        cells[f"share_power_up.{name}"] = {
            "hide_name": 0, "type": "$assume", "attributes": {}, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [same], "EN": [first]},
        }

    json.dump(design, open(args.out, "w"))
    print(f"share_registers: {len(checks)} registers cut, {len(replace)} bits")


if __name__ == "__main__":
    main()
