#!/usr/bin/env python3
import argparse
import itertools
import json
import re
import sys

TOP = "tdc_part"
BLOCK = "u_spectra"

# read_slang packs element 0 of an unpacked array into the top bit of its wire
UNPACKED = {"u_spectra.queue_valid"}

# the netlist's scan chain has no counterpart in the rtl, so both sides run with scan and test mode off
HELD_LOW = ("test_mode_i", "scan_en_i")

FLOP = re.compile(r"\$dff|\$adff|\$_(?:DFF|DLATCH)_[NP](?:[NP]([01]))?_")
SEQUENTIAL = re.compile(r"\$_?(?:a?l?dff|sdff|dffsr|a?dlatch|sr|mem|ff)", re.I)
INSTANCE = re.compile(r"(?:\$flatten\\)?(.*?)\$_(?:S?DFF|DLATCH|ALDFF)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="json of the flat netlist")
parser.add_argument("rtl", help="json of the flat rtl")
parser.add_argument("folder", help="where gold.json, gate.json and the name lists go")
parser.add_argument("--naive", action="store_true", help="pair unpacked arrays by bit index")
arguments = parser.parse_args()


def load(path):
    modules = json.load(open(path))["modules"]
    if TOP not in modules:
        sys.exit(f"{path}: no module {TOP}")
    return modules[TOP]


def bit_names(module, naive):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        bits = net["bits"]
        width = len(bits)
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if width == 1:
                label = name
            elif name in UNPACKED and not naive:
                label = f"{name}[{width - 1 - position}]"
            elif net.get("upto"):
                label = f"{name}[{offset + width - 1 - position}]"
            else:
                label = f"{name}[{offset + position}]"
            names.setdefault(bit, []).append(label)
    return names


def pick(labels, wanted):
    for label in labels:
        if label in wanted:
            return label
    return min(labels, key=lambda label: (label.count("."), len(label), label))


def reset_values(cell):
    kind = cell["type"]
    width = len(cell["connections"]["Q"])
    if kind == "$adff":
        value = cell["parameters"]["ARST_VALUE"][::-1]
        return [value[index] if index < len(value) else "0" for index in range(width)]
    flop = FLOP.fullmatch(kind)
    value = flop.group(1) if flop and flop.group(1) else "0"
    return [value] * width


def registers(module, naive, from_instance, wanted):
    names = bit_names(module, naive)
    found = {}
    macros = {}
    for cell_name, cell in list(module["cells"].items()):
        kind = cell["type"]
        connections = cell["connections"]
        if FLOP.fullmatch(kind):
            values = reset_values(cell)
            for index, (q, d) in enumerate(zip(connections["Q"], connections["D"])):
                name = None
                instance = INSTANCE.match(cell_name) if from_instance else None
                if instance:
                    name = instance.group(1)
                elif names.get(q):
                    name = pick(names[q], wanted)
                if name is None or name in found:
                    # an unnamed or doubled flop pairs with nothing
                    name = f"{name or 'unnamed'}#{cell_name}#{index}"
                found[name] = (q, d, values[index] == "1")
            del module["cells"][cell_name]
        elif kind.startswith("RM_"):
            # a macro's read data is cut like a register, so the registers behind it see the same data
            for pin, bits in connections.items():
                if cell["port_directions"][pin] == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            macros[f"{cell_name}.{pin}[{index}]"] = bit
            del module["cells"][cell_name]
        elif kind.startswith("sg13g2_slgcp") or kind == "$scopeinfo":
            del module["cells"][cell_name]
        elif SEQUENTIAL.match(kind) or not kind.startswith("$"):
            sys.exit(f"cell {cell_name} of type {kind} is neither cut nor understood")
    return found, macros


def largest_bit(module):
    bits = [bit for net in module["netnames"].values() for bit in net["bits"]]
    bits += [bit for port in module["ports"].values() for bit in port["bits"]]
    for cell in module["cells"].values():
        for connection in cell["connections"].values():
            bits += connection
    return max([bit for bit in bits if not isinstance(bit, str)] + [1])


def gate_cell(kind, a, y):
    return {"type": kind, "port_directions": {"A": "input", "Y": "output"}, "connections": {"A": [a], "Y": [y]}}


def write(module, found, macros, inverted, every, pins, targets, name, path):
    counter = itertools.count(largest_bit(module) + 1)

    # scan and test mode off
    held = set()
    for port in HELD_LOW:
        if port not in module["ports"]:
            sys.exit(f"{name}: no port {port}")
        held.update(module["ports"][port]["bits"])
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = ["0" if bit in held else bit for bit in bits]

    # register and macro outputs as inputs, the same set on both sides
    ports = {port: value for port, value in module["ports"].items() if value["direction"] == "input"}
    for register in sorted(every):
        if register not in found:
            bit = next(counter)
        elif register in inverted:
            bit = next(counter)
            module["cells"][f"invert_q:{register}"] = gate_cell("$_NOT_", bit, found[register][0])
        else:
            bit = found[register][0]
        ports[f"q:{register}"] = {"direction": "input", "bits": [bit]}
    for pin in sorted(pins):
        bit = macros[pin] if pin in macros else next(counter)
        ports[f"macro:{pin}"] = {"direction": "input", "bits": [bit]}

    # register inputs as outputs
    for register in targets:
        bit = next(counter)
        kind = "$_NOT_" if register in inverted else "$_BUF_"
        module["cells"][f"drive_d:{register}"] = gate_cell(kind, found[register][1], bit)
        ports[f"d:{register}"] = {"direction": "output", "bits": [bit]}

    module["ports"] = ports
    module["netnames"] = {port: {"bits": value["bits"]} for port, value in ports.items()}
    with open(path, "w") as file:
        json.dump({"modules": {name: module}}, file, separators=(",", ":"))


netlist = load(arguments.netlist)
gate, gate_macros = registers(netlist, False, True, set())
rtl = load(arguments.rtl)
gold, gold_macros = registers(rtl, arguments.naive, False, set(gate))
print(f"registers: {len(gold)} in the rtl, {len(gate)} in the netlist, {len(set(gold) & set(gate))} paired")
print(f"macro outputs: {len(gold_macros)} in the rtl, {len(gate_macros)} in the netlist")

# the kit's flop resets only to 0, so a register that resets to 1 is held as its complement
inverted = {name for name in set(gold) & set(gate) if gold[name][2] != gate[name][2]}
print("inverted:", " ".join(sorted(inverted)) or "none")

block = sorted(name for name in set(gold) | set(gate) if name.startswith(f"{BLOCK}."))
targets = [name for name in block if name in gold and name in gate]
missing = [name for name in block if name not in targets]
if not targets:
    sys.exit(f"no register of {BLOCK} is found in both the rtl and the netlist")
print(f"{BLOCK}: {len(block)} registers, {len(missing)} on one side only", *missing)

every = set(gold) | set(gate)
pins = set(gold_macros) | set(gate_macros)
write(rtl, gold, gold_macros, set(), every, pins, targets, "gold", f"{arguments.folder}/gold.json")
write(netlist, gate, gate_macros, inverted, every, pins, targets, "gate", f"{arguments.folder}/gate.json")
with open(f"{arguments.folder}/registers.txt", "w") as file:
    file.write("".join(f"{name}\n" for name in block))
with open(f"{arguments.folder}/missing.txt", "w") as file:
    file.write("".join(f"{name}\n" for name in missing))
