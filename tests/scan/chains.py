#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and give their lengths in shift cycles.

A chain runs from the port scan_in_i[i] to scan_out_o[i]. Every scan flop on it adds one cycle and the lockup
latch at the end adds none. An instance of a block given with --block adds the length of that block's own chain
whose input pin it is entered by, so the chip is traced through its partitions.
"""
import argparse
import re
import sys

PASS_THROUGH = {
    "buf": ("A", "X"), "dlygate": ("A", "X"), "inv": ("A", "Y"),
    "IOPadIn": ("pad", "p2c"), "IOPadOut": ("c2p", "pad"),
}


def pass_through(cell):
    for key, pins in PASS_THROUGH.items():
        if re.match(rf"sg13g2_{key}", cell):
            return pins, key == "inv"
    return None, False


def split_nets(text):
    """The nets of one connection, least significant bit first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = re.findall(r"\\\S+|[^,\s{}]+(?:\s*\[[^\]]*\])?", text[1:-1])
        return [normal(part) for part in reversed(parts)]
    return [normal(text)]


def normal(net):
    net = net.strip()
    return net if net.startswith("\\") else re.sub(r"\s+", "", net)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\w+)", text)
        self.name = module.group(1)
        self.widths = {}
        for kind, high, low, names in re.findall(r"\b(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
            for name in names.split(","):
                if high:
                    self.widths[name.strip()] = (int(high), int(low))
        self.ports = {}
        for kind, high, low, names in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
            for name in names.split(","):
                name = name.strip()
                self.ports[name] = (kind, int(high) if high else None, int(low) if low else None)
        self.cells = {}
        body = text[module.end():]
        for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.S | re.M):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", pins):
                connections[pin] = self.expand(net)
            self.cells[name] = (cell, connections)
        self.assigns = [(normal(left), normal(right)) for left, right in
                        re.findall(r"\bassign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;", body)]
        self.loads = {}
        for name, (cell, connections) in self.cells.items():
            for pin, nets in connections.items():
                for bit, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((name, pin, bit))
        for left, right in self.assigns:
            self.loads.setdefault(right, []).append(("=assign", left, 0))

    def expand(self, text):
        nets = split_nets(text)
        if len(nets) == 1 and nets[0] in self.widths:
            high, low = self.widths[nets[0]]
            return [f"{nets[0]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return nets


def trace(netlist, index, blocks):
    """Chain elements from scan_in_i[index], and the reason it stops short, if it does."""
    net = f"scan_in_i[{index}]"
    end = f"scan_out_o[{index}]"
    elements, length, latch = [], 0, None
    while True:
        ahead, reached, queue, seen = [], False, [(net, 0)], set()
        while queue:
            current, inversions = queue.pop()
            if (current, inversions) in seen:
                continue
            seen.add((current, inversions))
            if current == end and inversions % 2 == 0:
                reached = True
            for name, pin, bit in netlist.loads.get(current, []):
                if name == "=assign":
                    queue.append((pin, inversions))
                    continue
                cell, connections = netlist.cells[name]
                pins, inverting = pass_through(cell)
                if pins and pin == pins[0]:
                    if pins[1] in connections:
                        queue.append((connections[pins[1]][0], inversions + inverting))
                elif re.match(r"sg13g2_sdf", cell) and pin == "SCD":
                    ahead.append((name, "flop", connections["Q"][0], inversions))
                elif cell == "sg13g2_dllrq_1" and pin == "D":
                    ahead.append((name, "latch", connections["Q"][0], inversions))
                elif cell in blocks and pin == "scan_in_i":
                    ahead.append((name, cell, connections["scan_out_o"][bit], inversions, bit))
        ahead = [item for item in ahead if item[3] % 2 == 0]
        if reached and not ahead:
            return elements, length, latch, None
        if len(ahead) != 1:
            where = f"after {length} flops" + (f" ({elements[-1]})" if elements else "")
            what = "no chain element" if not ahead else f"{len(ahead)} chain elements"
            return elements, length, latch, f"net {net} reaches {what} {where}"
        name, kind, output = ahead[0][:3]
        if name in elements:
            return elements, length, latch, f"{name} is reached twice"
        elements.append(name)
        if kind == "flop":
            length += 1
            latch = None
        elif kind == "latch":
            latch = name
        else:
            length += blocks[kind][ahead[0][4]]
            latch = None
        net = output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a block that the top instantiates")
    parser.add_argument("--plusargs", help="write the chain lengths here as plusargs")
    arguments = parser.parse_args()

    blocks = {}
    for path in arguments.block:
        block = Netlist(path)
        lengths = []
        for index in range(arguments.chains):
            _, length, latch, problem = trace(block, index, {})
            if problem:
                print(f"FAIL {block.name} chain {index}: {problem}")
                sys.exit(1)
            lengths.append(length)
        blocks[block.name] = lengths
        print(f"{block.name}: chains of " + ", ".join(str(length) for length in lengths) + " flops")

    netlist = Netlist(arguments.netlist)
    lengths, problems = [], []
    for index in range(arguments.chains):
        elements, length, latch, problem = trace(netlist, index, blocks)
        if problem:
            problems.append(f"chain {index}: {problem}")
            continue
        instances = [name for name in elements if netlist.cells[name][0] in blocks]
        own = sum(1 for name in elements if re.match(r"sg13g2_sdf", netlist.cells[name][0]))
        through = f", {own} of them in the top, through {' '.join(instances)}" if instances else ""
        ending = f", ends in lockup latch {latch}" if latch else ", ends in a flop"
        print(f"{netlist.name} chain {index}: {length} flops{through}{ending}")
        lengths.append(length)

    if problems:
        for problem in problems:
            print(f"FAIL {netlist.name} {problem}")
        print(f"FAIL {netlist.name}: chains not stitched")
        sys.exit(1)

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as file:
            for index, length in enumerate(lengths):
                file.write(f"+length{index}={length}\n")


if __name__ == "__main__":
    main()
