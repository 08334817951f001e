#!/usr/bin/env python3
"""Copy a flat netlist for the proof, without scan.

Removed outputs become inner wires, and the pad cells on them go, since the reference loses the pad of a
removed port and the checker refuses a wire that a bond pad may drive.

Scan enable and data pins are tied low. The checker holds the enable port, but it compares an input pad as a
box, so the constant stops at the pad and the pad's core pin is free in both designs. An enable left on that
pin lets every scan flop of the chip top take its scan data, which the RTL has no path for. The data pins are
tied as well, since the floorplan's unstitched pins are open, which the checker refuses, and a chain into the
reset synchronizer would put its registers into the cone of a clear. The tie is refused where an enable pin
is not reached from the enable port through buffers, inverter pairs and input pads alone, so a flop with any
other enable still fails the proof.
"""
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--remove", nargs="*", default=[], help="outputs to make inner wires")
parser.add_argument("--pads", nargs="*", default=[], help="cells that go with a removed output")
parser.add_argument("--scan-enable", default="", help="the scan enable port, held at 0")
parser.add_argument("--scan-cells", nargs="*", default=[], help="scan flops")
parser.add_argument("--scan-pins", nargs=2, metavar=("DATA", "ENABLE"), default=["SCD", "SCE"])
parser.add_argument("--buffers", nargs="*", default=[], help="buffer cells, with input A and output X")
parser.add_argument("--inverters", nargs="*", default=[], help="inverter cells, with input A and output Y")
arguments = parser.parse_args()

text = open(arguments.source).read()
if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
    sys.exit(f"{arguments.source}: not a flat netlist of one module")

header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]

for port in arguments.remove:
    if port not in names:
        sys.exit(f"{arguments.source}: no port {port}")
    names.remove(port)

    # the net stays, driven as before, so only its declaration changes
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"{arguments.source}: {port} is not declared as an output")

start, end = header.span(1)
text = text[:start] + ",\n    ".join(names) + text[end:]

instance = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*?)\);\n", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def base(net):
    return re.sub(r"\s*\[.*", "", net)


# pads on the removed nets
dropped = 0


def drop(match):
    global dropped
    if not matches(match.group(2), arguments.pads):
        return match.group(0)
    if not any(base(net) in arguments.remove for _, net in connection.findall(match.group(4))):
        return match.group(0)
    dropped += 1
    return ""


if arguments.pads:
    text = instance.sub(drop, text)
notes = [f"{', '.join(arguments.remove)} left out"] if arguments.remove else []
if arguments.pads:
    notes.append(f"{dropped} pad cells on them")

# scan data pins
data_pin, enable_pin = arguments.scan_pins
tied = 0
if arguments.scan_cells:
    drivers = {}
    for match in instance.finditer(text):
        pins = dict(connection.findall(match.group(4)))
        if matches(match.group(2), arguments.buffers) and "A" in pins and "X" in pins:
            drivers[pins["X"]] = (pins["A"], 0)
        elif matches(match.group(2), arguments.inverters) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], 1)
        elif "pad" in pins and "p2c" in pins and "c2p" not in pins:
            # an input pad passes its bond pad to the core unchanged
            drivers[pins["p2c"]] = (pins["pad"], 0)

    def held(net):
        seen, inversions = set(), 0
        while net != arguments.scan_enable:
            if net in seen or net not in drivers:
                return False
            seen.add(net)
            net, inverted = drivers[net]
            inversions += inverted
        return inversions % 2 == 0

    def tie(match):
        global tied
        if not matches(match.group(2), arguments.scan_cells):
            return match.group(0)
        pins = dict(connection.findall(match.group(4)))
        if not held(pins.get(enable_pin, "")):
            sys.exit(f"{arguments.source}: {enable_pin} of {match.group(3)} is not driven by "
                     f"{arguments.scan_enable} through buffers and inverter pairs alone, "
                     f"so its {data_pin} can't be tied")
        tied += 1
        # an escaped name ends at a blank
        kept = [f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
                for pin, net in pins.items() if pin not in (data_pin, enable_pin)]
        body = ",\n    ".join(kept + [f".{enable_pin}(1'b0)", f".{data_pin}(1'b0)"])
        return f"{match.group(1)}{match.group(2)} {match.group(3)} ({body});\n"

    text = instance.sub(tie, text)
    notes.append(f"{enable_pin} and {data_pin} tied low on {tied} scan flops")

open(arguments.target, "w").write(text)
print(f"  netlist copy: {', '.join(notes)}")
