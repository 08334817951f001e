#!/usr/bin/env python3
"""Compare two folders of a partition's Liberty views, port by port and arc by arc at each corner."""

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

from pending import PendingError, listed_verdict

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')
CAP_ATTRIBUTES = ("capacitance", "rise_capacitance", "fall_capacitance")
LIMIT_ATTRIBUTES = {"max_transition": "ps", "min_transition": "ps", "max_capacitance": "fF", "min_capacitance": "fF"}
CAP_RANGES = ("rise_capacitance_range", "fall_capacitance_range")


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0

    def fail(message):
        raise ViewError(f"{path}: {message} near token {position} ({' '.join(tokens[position:position + 6])})")

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail("unbalanced '}'")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            if position + 2 >= len(tokens):
                fail("attribute without a value")
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
            continue
        if following != "(":
            fail(f"unexpected '{token}'")
        end = position + 2
        arguments = []
        while end < len(tokens) and tokens[end] != ")":
            if tokens[end] != ",":
                arguments.append(unquote(tokens[end]))
            end += 1
        if end >= len(tokens):
            fail("unclosed '('")
        if end + 1 < len(tokens) and tokens[end + 1] == "{":
            group = Group(token, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position = end + 2
        else:
            stack[-1].complex[token].append(arguments)
            position = end + 1
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups left open at the end")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, not 1")
    return libraries[0]


def arc_name(timing):
    """An arc by what tells it from the pin's other arcs: its related pin, type, sense and condition."""
    attributes = timing.attributes
    words = [f"from {attributes['related_pin']}"] if "related_pin" in attributes else []
    words += [attributes[item] for item in ("timing_type", "timing_sense") if item in attributes]
    words += [f"{item} {attributes[item]}" for item in ("sdf_cond", "when") if item in attributes]
    return " ".join(words) or "arc"


def numbers(text, path):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise ViewError(f"{path}: not a list of numbers: {text[:60]}")


def unit_scale(text, units, path):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ViewError(f"{path}: unit '{text}' not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


class View:
    """One corner's view: every pin's capacitances and every arc's tables, in ps and fF."""

    def __init__(self, path, cell_name):
        self.path = path
        library = parse(path)
        self.time = unit_scale(library.attributes.get("time_unit", "1ns"), {"ns": 1000.0, "ps": 1.0}, path)
        load = library.complex.get("capacitive_load_unit")
        if not load:
            raise ViewError(f"{path}: no capacitive_load_unit")
        self.cap = unit_scale("".join(load[0]), {"pf": 1000.0, "ff": 1.0}, path)

        self.templates = {}
        for template in library.children("lu_table_template"):
            axes = []
            for index in (1, 2, 3):
                variable = template.attributes.get(f"variable_{index}")
                values = template.complex.get(f"index_{index}")
                if variable is None:
                    break
                axes.append((variable, numbers(values[0][0], path) if values else None))
            self.templates[template.name()] = axes

        cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
        if len(cells) != 1:
            raise ViewError(f"{path}: {len(cells)} cells named {cell_name}")
        self.pins = {}
        self.ports = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group, group.name())
            elif group.kind == "bus":
                if group.children("timing"):
                    self.add_pin(group, group.name())
                for pin in group.children("pin"):
                    self.add_pin(pin, group.name())
        if not self.pins:
            raise ViewError(f"{path}: cell {cell_name} has no pins")

    def add_pin(self, group, port):
        name = group.name()
        if name in self.pins:
            raise ViewError(f"{self.path}: pin {name} given twice")
        caps = {}
        for attribute in CAP_ATTRIBUTES:
            if attribute in group.attributes:
                caps[attribute] = self.value(group.attributes[attribute]) * self.cap
        for attribute in CAP_RANGES:
            for bound, value in zip(("low", "high"), group.complex.get(attribute, [[]])[0]):
                caps[f"{attribute} {bound}"] = self.value(value) * self.cap
        limits = {}
        for attribute, unit in LIMIT_ATTRIBUTES.items():
            if attribute in group.attributes:
                limits[attribute] = self.value(group.attributes[attribute]) * (self.time if unit == "ps" else self.cap)
        arcs = {}
        for timing in group.children("timing"):
            key = arc_name(timing)
            occurrence = 1
            while (key if occurrence == 1 else f"{key} #{occurrence}") in arcs:
                occurrence += 1
            if occurrence > 1:
                key = f"{key} #{occurrence}"
            tables = {}
            for table in timing.groups:
                if "values" not in table.complex:
                    continue
                tables[table.kind] = self.table(table, f"{name} {key} {table.kind}")
            arcs[key] = tables
        self.pins[name] = {"caps": caps, "limits": limits, "arcs": arcs}
        self.ports[name] = port

    def value(self, text):
        try:
            return float(text)
        except ValueError:
            raise ViewError(f"{self.path}: not a number: {text}")

    def table(self, group, where):
        template = group.name()
        if template == "scalar":
            axes = []
        elif template in self.templates:
            axes = [list(axis) for axis in self.templates[template]]
        else:
            raise ViewError(f"{self.path}: {where} names no template {template}")
        for index, axis in enumerate(axes, 1):
            own = group.complex.get(f"index_{index}")
            if own:
                axis[1] = numbers(own[0][0], self.path)
            if axis[1] is None:
                raise ViewError(f"{self.path}: {where} has no index_{index}")
        rows = [numbers(row, self.path) for row in group.complex["values"][0]]
        values = [[value * self.time for value in row] for row in rows]
        shape = [len(axis[1]) for axis in axes]
        if len(axes) == 2 and (len(values) != shape[0] or any(len(row) != shape[1] for row in values)):
            raise ViewError(f"{self.path}: {where} has values of another shape than its indices {shape}")
        if len(axes) == 1 and (len(values) != 1 or len(values[0]) != shape[0]):
            raise ViewError(f"{self.path}: {where} has values of another shape than its index {shape}")
        if len(axes) > 2:
            raise ViewError(f"{self.path}: {where} has {len(axes)} indices, more than this comparison reads")
        return {"variables": [axis[0] for axis in axes], "axes": [axis[1] for axis in axes], "values": values}


def interpolate(points, values, x):
    """Linear in each segment, and beyond the ends along the outer one, as timers read Liberty tables."""
    if len(points) == 1:
        return values[0]
    right = min(max(bisect.bisect_right(points, x), 1), len(points) - 1)
    x0, x1 = points[right - 1], points[right]
    return values[right - 1] + (values[right] - values[right - 1]) * (x - x0) / (x1 - x0)


def sample(table, first, second):
    axes, values = table["axes"], table["values"]
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        return interpolate(axes[0], values[0], first)
    column = [interpolate(axes[1], row, second) for row in values]
    return interpolate(axes[0], column, first)


def table_difference(released, eco):
    """Largest difference over both tables' breakpoints, and whether the axes differ."""
    if released["variables"] != eco["variables"]:
        return None, True
    grids = [sorted(set(a) | set(b)) for a, b in zip(released["axes"], eco["axes"])]
    while len(grids) < 2:
        grids.append([0.0])
    worst = 0.0
    for first in grids[0]:
        for second in grids[1]:
            worst = max(worst, abs(sample(released, first, second) - sample(eco, first, second)))
    return worst, released["axes"] != eco["axes"]


def compare(released, eco):
    """Rows by port, and the faults that no figure can show (a missing pin, arc or table)."""
    faults = []
    ports = defaultdict(lambda: {"pins": 0, "arcs": 0, "tables": 0, "time": (0.0, ""), "cap": (0.0, "")})
    for name in sorted(set(released.pins) - set(eco.pins)):
        faults.append(f"pin {name} only in {released.path}")
    for name in sorted(set(eco.pins) - set(released.pins)):
        faults.append(f"pin {name} only in {eco.path}")
    notes = []
    for name in sorted(set(released.pins) & set(eco.pins)):
        before, after = released.pins[name], eco.pins[name]
        row = ports[released.ports[name]]
        row["pins"] += 1

        for attribute in sorted(set(before["caps"]) | set(after["caps"])):
            if attribute not in before["caps"] or attribute not in after["caps"]:
                faults.append(f"{name} {attribute} in one view only")
                continue
            difference = abs(before["caps"][attribute] - after["caps"][attribute])
            if difference > row["cap"][0]:
                row["cap"] = (difference, f"{name} {attribute}")

        # The pin's design limits are reported where they differ, and judged at the top by its own checks.
        for attribute in sorted(set(before["limits"]) | set(after["limits"])):
            old, new = before["limits"].get(attribute), after["limits"].get(attribute)
            if old is None or new is None:
                notes.append(f"{name} {attribute} in one view only")
            elif abs(old - new) > 1e-6:
                unit = LIMIT_ATTRIBUTES[attribute]
                notes.append(f"{name} {attribute} {old:.3f} {unit} released, {new:.3f} {unit} after the ECO")

        for arc in sorted(set(before["arcs"]) - set(after["arcs"])):
            faults.append(f"{name} arc {arc} only in {released.path}")
        for arc in sorted(set(after["arcs"]) - set(before["arcs"])):
            faults.append(f"{name} arc {arc} only in {eco.path}")
        for arc in sorted(set(before["arcs"]) & set(after["arcs"])):
            row["arcs"] += 1
            old, new = before["arcs"][arc], after["arcs"][arc]
            for table in sorted(set(old) | set(new)):
                where = f"{name} {arc} {table}"
                if table not in old or table not in new:
                    faults.append(f"{where} in one view only")
                    continue
                row["tables"] += 1
                difference, moved = table_difference(old[table], new[table])
                if difference is None:
                    faults.append(f"{where} has other table variables")
                    continue
                if moved:
                    notes.append(f"{where}: other breakpoints, compared at the breakpoints of both")
                if difference > row["time"][0]:
                    row["time"] = (difference, where)
    return ports, faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="folder of the released views")
    parser.add_argument("eco", help="folder of the ECO'd views")
    parser.add_argument("--cell", default="tdc_part")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--time-limit-ps", type=float, default=20.0)
    parser.add_argument("--cap-limit-ff", type=float, default=1.0)
    parser.add_argument("--pending-key", help="a row of the pending list that lets the comparison stand unmet")
    arguments = parser.parse_args()

    failures = []
    for corner in arguments.corners:
        paths = [os.path.join(folder, f"{arguments.cell}_{corner}.lib") for folder in (arguments.released, arguments.eco)]
        try:
            released, eco = (View(path, arguments.cell) for path in paths)
        except ViewError as error:
            print(f"compare_views: {corner}: {error}")
            failures.append((f"{corner}: view not read", False))
            continue
        ports, faults, notes = compare(released, eco)

        print(f"corner {corner}: {paths[0]} against {paths[1]}")
        print(f"  {'port':<14} {'pins':>4} {'arcs':>5} {'tables':>6} {'worst ps':>9}  {'at':<62} {'worst fF':>8}  at")
        worst_time = (0.0, "")
        worst_cap = (0.0, "")
        for port, row in sorted(ports.items()):
            print(f"  {port:<14} {row['pins']:>4} {row['arcs']:>5} {row['tables']:>6} {row['time'][0]:>9.3f}  "
                  f"{row['time'][1] or '-':<62} {row['cap'][0]:>8.4f}  {row['cap'][1] or '-'}")
            worst_time = max(worst_time, row["time"])
            worst_cap = max(worst_cap, row["cap"])
        for note in notes[:10]:
            print(f"  note: {note}")
        if len(notes) > 10:
            print(f"  note: {len(notes) - 10} more")
        for fault in faults:
            print(f"  FAIL {fault}")
        print(f"corner {corner}: worst timing difference {worst_time[0]:.3f} ps at {worst_time[1] or '-'}, "
              f"worst capacitance difference {worst_cap[0]:.4f} fF at {worst_cap[1] or '-'}")
        if faults:
            failures.append((f"{corner}: {len(faults)} pins, arcs or tables in one view only", False))
        if worst_time[0] > arguments.time_limit_ps:
            failures.append((f"{corner}: {worst_time[0]:.3f} ps at {worst_time[1]}, above {arguments.time_limit_ps:g} ps", True))
        if worst_cap[0] > arguments.cap_limit_ff:
            failures.append((f"{corner}: {worst_cap[0]:.4f} fF at {worst_cap[1]}, above {arguments.cap_limit_ff:g} fF", True))

    # Only differences over the limits can stand as listed misses, under the one key that the comparison is
    # given; a view not read, or pins and arcs in one view only, always fail.
    limits = f"limits {arguments.time_limit_ps:g} ps, {arguments.cap_limit_ff:g} fF, corners {' '.join(arguments.corners)}"
    listable = all(listed for _, listed in failures)
    verdict, figure = "FAIL" if failures else "PASS", f"{len(failures)} over the limits ({limits})"
    if arguments.pending_key and listable:
        try:
            verdict, figure = listed_verdict(not failures, arguments.pending_key, figure)
        except PendingError as error:
            print(f"compare_views: FAIL, {error}")
            return 1
    for failure, _ in failures:
        print(f"{'MISS' if verdict == 'MISS' else 'FAIL'} {failure}")
    if verdict == "PASS":
        print(f"compare_views: PASS ({limits})")
    elif verdict == "MISS":
        print(f"compare_views: PASS but for {len(failures)} listed miss{'es' if len(failures) > 1 else ''}: {figure}")
    else:
        print(f"compare_views: FAIL, {figure}")
    return 0 if verdict in ("PASS", "MISS") else 1


if __name__ == "__main__":
    sys.exit(main())
