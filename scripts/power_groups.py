#!/usr/bin/env python3
"""Sort every standard cell of the chip by owner and by clock branch, for the power comparison.

The partition's final netlist and the chip's final netlist are read as flat modules. Each clock is traced
forward from its source through buffers, inverters, multiplexers and clock gates, which gives every clocked
cell the branch it sits on. A combinational cell takes the branch of the least gated register, macro or port
that it feeds, so the next-state logic of a register counts with its branch. One line per cell is written:
instance path, owner, branch, kind.
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

# branches, least gated first
ORDER = ["trunk", "count", "capture", "root", "tube", "top trunk", "link trunk", "spi trunk", "link root", "top gate",
         "link gate", "spi gate", "port", "constant"]

# the chip's clock pads, by the domain that each one's pin names, and the branch behind each domain's gates
DOMAINS = [("clk_link", "link trunk"), ("spi_sck", "spi trunk"), ("clk_core", "top trunk")]
# The link domain's root gate sits in the link island, so its trunk ends there; the serializer's and the
# readout buffer's gates behind it make the link's gated branch.
GATE_BRANCH = {"top trunk": "top gate", "link trunk": "link root", "link root": "link gate", "link gate": "link gate",
               "spi trunk": "spi gate"}


def read_liberty(path):
    """Cell -> (outputs, clock pins, sequential) from the Liberty file."""
    cells = {}
    name = None
    pin = None
    depth = 0
    pin_depth = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and depth == 1:
                name = match.group(1)
                cells[name] = {"outputs": set(), "clocks": set(), "sequential": False}
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and name:
                pin = match.group(1)
                pin_depth = depth
            if name and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                cells[name]["sequential"] = True
            if name and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                cells[name]["outputs"].add(pin)
            if name and pin and re.match(r"\s*clock\s*:\s*\"?true", line):
                cells[name]["clocks"].add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                name = None
    return cells


def bits(tokens):
    """Net names of one connection expression, most significant first."""
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            names.extend(["1'b0"] * int(width))
            index += 1
            continue
        name = token.rstrip()
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            name = f"{name}[{tokens[index + 2]}]"
            index += 4
        else:
            index += 1
        names.append(name)
    return names


def read_netlist(path):
    """The one module of a flat netlist: name, instances as {name: (cell, {pin: [nets]})} and port widths."""
    text = open(path).read()
    tokens = TOKEN.findall(text)
    instances = {}
    ports = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = tokens[position + 1]
            position = tokens.index(";", position) + 1
            continue
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = 1
            if statement and statement[0] == "[":
                width = abs(int(statement[1]) - int(statement[3])) + 1
                statement = statement[5:]
            if token != "wire":
                for name in statement:
                    if name != ",":
                        ports[name] = (token, width)
            position = end + 1
            continue
        if token in ("endmodule", "assign"):
            if token == "assign":
                raise SystemExit(f"power_groups: {path} has assign statements, which this reader does not follow")
            position += 1
            continue
        cell, name = token, tokens[position + 1]
        position += 2
        if tokens[position] != "(":
            raise SystemExit(f"power_groups: cannot read {path} near {cell} {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise SystemExit(f"power_groups: cannot read the pins of {name} in {path}")
            pin = tokens[position + 1]
            position += 3
            level = 1
            start = position
            while level:
                level += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
            pins[pin] = bits(tokens[start:position - 1])
        position += 2
        instances[name.lstrip("\\")] = (cell, pins)
    return module, instances, ports


def classify(instances, ports, library, sources, gate_branch):
    """Instance -> (branch, kind), with kind one of sink, tree, gate, logic, macro, pad, other.

    sources is a list of (net, branch), traced one after the other: a cell that two sources reach, such as a
    clock multiplexer, takes the branch of the first."""
    loads = defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        outputs = library.get(cell, {}).get("outputs", set())
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    result = {}
    through = re.compile(r"sg13g2_(buf|inv|mux2|dlygate)")
    for source in sources:
        work = [source]
        while work:
            net, branch = work.pop()
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                info = library.get(cell)
                if "lgcp" in cell and pin == "CLK":
                    if name in result:
                        continue
                    result[name] = (branch, "gate")
                    work.extend((out, gate_branch(name, branch)) for out in pins.get("GCLK", []))
                elif info and pin in info["clocks"]:
                    result.setdefault(name, (branch, "sink"))
                elif info is None:
                    result.setdefault(name, (branch, "sink"))
                elif through.match(cell) and pin in ("A", "A0", "A1") and name not in result:
                    result[name] = (branch, "tree")
                    for out in info["outputs"]:
                        work.extend((out_net, branch) for out_net in pins.get(out, []))

    # data logic, by the least gated register, port or macro that it feeds
    rank = {branch: position for position, branch in enumerate(ORDER)}
    for port, (direction, width) in ports.items():
        if direction == "output":
            for bit in range(width):
                loads[port if width == 1 else f"{port}[{bit}]"].append((None, None))
    branch_of = {}
    logic = [name for name, (cell, pins) in instances.items() if name not in result and cell in library]
    for name in logic:
        cell, pins = instances[name]
        if library[cell]["sequential"]:
            result[name] = ("constant", "sink")
    logic = [name for name in logic if name not in result]
    changed = True
    while changed:
        changed = False
        for name in logic:
            cell, pins = instances[name]
            best = branch_of.get(name)
            for pin in library[cell]["outputs"]:
                for net in pins.get(pin, []):
                    for load, load_pin in loads.get(net, []):
                        if load is None:
                            branch = "port"
                        elif load in result and (instances[load][0] in library or instances[load][0].startswith("RM_")):
                            branch = result[load][0]
                        elif instances[load][0] not in library:
                            branch = "port"
                        else:
                            branch = branch_of.get(load)
                        if branch is not None and (best is None or rank[branch] < rank[best]):
                            best = branch
            if best is not None and best != branch_of.get(name):
                branch_of[name] = best
                changed = True
    for name in logic:
        result[name] = (branch_of.get(name, "constant"), "logic")
    return result


def owner(name):
    """Top unit of a flat instance name."""
    match = re.match(r"(u_[a-z_]+)[.\[]", name)
    if match:
        return match.group(1)
    if name.startswith(("clkbuf", "clkload", "delaybuf")):
        return "clock_tree"
    return "glue"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--part", required=True, help="partition netlist")
    parser.add_argument("--chip", required=True, help="chip netlist")
    parser.add_argument("--clock-pads", nargs="+", required=True, help="pad cells whose p2c output is a clock")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = {}
    for path in arguments.liberty:
        library.update(read_liberty(path))
    if "sg13g2_slgcp_1" not in library:
        library["sg13g2_slgcp_1"] = {"outputs": {"GCLK"}, "clocks": {"CLK"}, "sequential": False}

    _, part_instances, part_ports = read_netlist(arguments.part)

    def part_gate(name, branch):
        if name.startswith("u_root_gate."):
            return "root"
        if name.startswith("u_capture.u_capture_gate."):
            return "capture"
        if name.startswith("u_capture.u_count_gate."):
            return "count"
        if name.startswith("u_capture."):
            return "tube"
        raise SystemExit(f"power_groups: clock gate {name} of the partition belongs to no branch")

    part = classify(part_instances, part_ports, library, [("clk", "trunk")], part_gate)

    chip_module, chip_instances, chip_ports = read_netlist(arguments.chip)
    sources = []
    for domain, branch in DOMAINS:
        pads = [pad for pad in arguments.clock_pads if domain in pad]
        if len(pads) != 1:
            raise SystemExit(f"power_groups: {len(pads)} clock pads of {domain} among {arguments.clock_pads}")
        if pads[0] not in chip_instances:
            raise SystemExit(f"power_groups: no clock pad {pads[0]} in {arguments.chip}")
        sources.extend((net, branch) for net in chip_instances[pads[0]][1].get("p2c", []))
    for name, (cell, pins) in chip_instances.items():
        if cell.startswith("sg13g2_IOPad"):
            library.setdefault(cell, {"outputs": {"p2c"}, "clocks": set(), "sequential": False})
    chip = classify(chip_instances, chip_ports, library, sources, lambda name, branch: GATE_BRANCH[branch])

    partitions = [name for name, (cell, pins) in chip_instances.items() if cell == part_module_name(arguments.part)]
    if len(partitions) != 4:
        raise SystemExit(f"power_groups: {len(partitions)} partition copies in {arguments.chip}, not 4")

    counts = defaultdict(int)
    with open(arguments.out, "w") as out:
        for copy in sorted(partitions):
            for name, (cell, pins) in part_instances.items():
                branch, kind = part.get(name, ("constant", "other"))
                if cell.startswith("RM_IHPSG13"):
                    kind = "macro"
                elif cell not in library or cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                    continue
                out.write(f"{copy}/{name} {copy} {branch.replace(' ', '_')} {kind}\n")
                counts[branch, kind] += 1
        for name, (cell, pins) in chip_instances.items():
            if name in partitions:
                continue
            branch, kind = chip.get(name, ("constant", "other"))
            if cell.startswith("RM_IHPSG13"):
                kind = "macro"
            elif cell.startswith(("sg13g2_IOPad", "bondpad", "sg13g2_Corner", "sg13g2_Filler")):
                kind = "pad"
            elif cell not in library or cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                continue
            out.write(f"{name} {owner(name)} {branch.replace(' ', '_')} {kind}\n")
            counts[branch, kind] += 1
    for (branch, kind), count in sorted(counts.items()):
        print(f"power_groups: {branch:10} {kind:6} {count}")


def part_module_name(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                return match.group(1)
    raise SystemExit(f"power_groups: no module in {path}")


if __name__ == "__main__":
    sys.exit(main())
