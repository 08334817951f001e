#!/usr/bin/env python3
"""Copy a netlist with pins of named instances connected elsewhere, one "INSTANCE PIN NET" a line."""
import re
import sys

netlist, changes, out = sys.argv[1:4]
text = open(netlist).read()

for line in open(changes):
    line = line.split("#")[0].strip()
    if not line:
        continue
    instance, pin, net = line.split()
    name = re.escape(instance if not re.search(r"[^\w]", instance) else "\\" + instance + " ")
    start = re.search(rf"^\s*\w+\s+{name}\s*\(", text, re.M)
    if not start:
        sys.exit(f"no instance {instance} in {netlist}")
    end = text.index(");", start.end())
    body, count = re.subn(rf"\.{pin}\s*\((?:\\\S+\s|[^()])*\)", f".{pin}({net})", text[start.end():end])
    if count != 1:
        sys.exit(f"instance {instance} has no pin {pin}")
    text = text[:start.end()] + body + text[end:]
    print(f"{instance}.{pin} now on {net}")

open(out, "w").write(text)
