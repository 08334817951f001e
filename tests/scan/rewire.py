#!/usr/bin/env python3
"""Copy a netlist with pins of named instances connected elsewhere, one "INSTANCE PIN NET" a line.

NET may also be =PIN, the net that another pin of the same instance has in the source netlist, or
=INSTANCE/PIN, that of a pin of another instance, so that pins can be swapped.
"""
import re
import sys

netlist, changes, out = sys.argv[1:4]
source = open(netlist).read()
text = source


def body_span(text, instance):
    name = re.escape(instance if not re.search(r"[^\w]", instance) else "\\" + instance + " ")
    start = re.search(rf"^\s*\w+\s+{name}\s*\(", text, re.M)
    if not start:
        sys.exit(f"no instance {instance} in {netlist}")
    return start.end(), text.index(");", start.end())


def source_net(instance, pin):
    start, end = body_span(source, instance)
    found = re.search(rf"\.{pin}\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", source[start:end])
    if not found:
        sys.exit(f"instance {instance} has no pin {pin}")
    net = found.group(1)
    # an escaped name ends at a blank
    return net + " " if net.startswith("\\") else net


for line in open(changes):
    line = line.split("#")[0].strip()
    if not line:
        continue
    instance, pin, net = line.split()
    if net.startswith("="):
        other, _, other_pin = net[1:].rpartition("/")
        net = source_net(other or instance, other_pin)
    start, end = body_span(text, instance)
    body, count = re.subn(rf"\.{pin}\s*\((?:\\\S+\s|[^()])*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"instance {instance} has no pin {pin}")
    text = text[:start] + body + text[end:]
    print(f"{instance}.{pin} now on {net.strip()}")

open(out, "w").write(text)
