#!/usr/bin/env python3
# ============================================================================
# mutant_netlist.py  Flat netlist edits for the mutant equivalence runs
# ============================================================================

# Reads the flat JSON netlist that Yosys wrote and writes it back with:
#   - every flop behind an integrated clock gate moved to the free clock with
#     an enable of ENA | SE, which is what the gate passes at each rising edge
#   - tied inputs replaced by constants
#   - undefined nets turned into inputs (--free), nets cut from their drivers
#     (--cut, with the driver side kept as an output under --drive), and
#     internal nets made into outputs (--observe)

import argparse
import json
import re
import sys


def top_module(design):
    tops = [module for module in design["modules"].values()
            if not module.get("attributes", {}).get("blackbox")]
    if len(tops) != 1:
        raise SystemExit(f"expected one module that is not a black box, found {len(tops)}")
    return tops[0]


def matching(nets, pattern):
    found = sorted(name for name in nets if re.fullmatch(pattern, name))
    if not found:
        raise SystemExit(f"no net matches {pattern}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Edit a flat netlist for an equivalence run")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--gate-cell", default="ICGx2_ASAP7_75t_R")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--free", action="append", default=[], help="net pattern")
    parser.add_argument("--cut", action="append", default=[], help="net pattern")
    parser.add_argument("--drive", action="store_true", help="keep each cut net's driver as an output")
    parser.add_argument("--observe", action="append", default=[], help="net pattern")
    parser.add_argument("--drop-outputs", action="store_true")
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = top_module(design)
    cells = module["cells"]
    nets = module["netnames"]
    ports = module["ports"]
    next_bit = 1 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))

    def drivers():
        return {bit for cell in cells.values() for port, value in cell["connections"].items()
                if cell["port_directions"].get(port) == "output" for bit in value}

    # Clock gates
    for name in [name for name, cell in cells.items() if cell["type"] == args.gate_cell]:
        pins = cells.pop(name)["connections"]
        gated = pins["GCLK"][0]
        enable = next_bit
        next_bit += 1
        cells[name + ".enable"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1",
                           "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
        }
        moved = 0
        for cell_name, cell in cells.items():
            if cell["connections"].get("CLK") != [gated]:
                continue
            if cell["type"] != "$dff":
                raise SystemExit(f"{cell_name}: {cell['type']} on the clock of {name}")
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = pins["CLK"]
            cell["connections"]["EN"] = [enable]
            moved += 1
        for cell_name, cell in cells.items():
            for port, value in cell["connections"].items():
                if gated in value and cell["port_directions"].get(port) == "input":
                    raise SystemExit(f"{cell_name}.{port} reads the clock of {name}")
        print(f"gate    {name}: {moved} flops")
    design["modules"].pop(args.gate_cell, None)

    # Tied inputs
    for item in args.tie:
        name, value = item.split("=")
        bits = ports.pop(name)["bits"]
        constant = {bit: str((int(value, 0) >> i) & 1) for i, bit in enumerate(bits)}
        for cell in cells.values():
            for port, value_bits in cell["connections"].items():
                cell["connections"][port] = [constant.get(bit, bit) for bit in value_bits]
        for net in nets.values():
            net["bits"] = [constant.get(bit, bit) for bit in net["bits"]]
        print(f"tie     {name} = {value}")

    # Free nets: Slang gives an unconnected port an undefined buffer
    for pattern in args.free:
        for name in matching(nets, pattern):
            bits = set(nets[name]["bits"])
            for cell_name in [cell_name for cell_name, cell in cells.items()
                              if cell["type"] in ("$buf", "$pos")
                              and set(cell["connections"]["Y"]) & bits
                              and all(bit == "x" for bit in cell["connections"]["A"])]:
                del cells[cell_name]
            if bits & drivers():
                raise SystemExit(f"{name} is driven")
            ports["free." + name] = {"direction": "input", "bits": nets[name]["bits"]}
            print(f"free    {name}")

    if args.drop_outputs:
        for name in [name for name, port in ports.items() if port["direction"] == "output"]:
            del ports[name]
        print("outputs dropped")

    # Cut nets
    for pattern in args.cut:
        for name in matching(nets, pattern):
            bits = [bit for bit in nets[name]["bits"] if isinstance(bit, int)]
            fresh = {bit: next_bit + i for i, bit in enumerate(bits)}
            next_bit += len(bits)
            for cell in cells.values():
                for port, value in cell["connections"].items():
                    if cell["port_directions"].get(port) == "output":
                        cell["connections"][port] = [fresh.get(bit, bit) for bit in value]
            ports["cut." + name] = {"direction": "input", "bits": nets[name]["bits"]}
            if args.drive:
                ports["drive." + name] = {"direction": "output",
                                          "bits": [fresh.get(bit, bit) for bit in nets[name]["bits"]]}
            print(f"cut     {name}")

    for pattern in args.observe:
        for name in matching(nets, pattern):
            ports["pin." + name] = {"direction": "output", "bits": nets[name]["bits"]}
            print(f"observe {name}")

    json.dump(design, open(args.target, "w"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
