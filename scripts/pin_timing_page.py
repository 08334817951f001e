#!/usr/bin/env python3
"""Write doc/pin_timing.rst from the tables of scripts/pin_timing.tcl, one for each mode and corner."""
import argparse
import re
import subprocess
from collections import defaultdict

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CORNER_TEXT = {
    "slow": "slow (1.08 V, 125 C, resistance and capacitance 1.12 times nominal)",
    "fast": "fast (1.32 V, -40 C, resistance and capacitance 0.88 times nominal)",
}

# budgets at the pins, from Interface (SPI, Link) and, in scan shift, from the tester timing of the constraints
BUDGETS = {
    ("func", "spi_mosi_i"): "setup 10, hold 5",
    ("func", "spi_cs_n_i"): "setup 10, hold 5",
    ("func", "spi_miso_o"): "valid 20 after the edge",
    ("func", "link_data_o"): "-1.5 to 1.5",
    ("func", "link_frame_o"): "-1.5 to 1.5",
}
SHIFT_INPUT_BUDGET = {"rise": "setup 25, hold 10", "fall": "setup 5, hold 10"}
SHIFT_OUTPUT_BUDGET = {"rise": "valid 35 after the edge", "fall": "valid 15 after the edge"}

# minimum pulses of the asynchronous pins, from Interface (Chip ports, Resets, SPI)
PULSES = {
    "tube_i": "8 ns high, 20 ns between pulses",
    "trig_i": "8 ns high, 20 ns between pulses",
    "rst_n_i": "40 ns low, and 3 cycles of clk_link_i while it runs",
    "spi_cs_n_i": "20 ns high between transfers",
}


def bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_table(path):
    rows = defaultdict(lambda: defaultdict(list))
    order = []
    with open(path) as table:
        for line in table:
            kind, name, *fields = line.rstrip("\n").split("\t")
            base, _ = bus(name)
            if base not in order:
                order.append(base)
            rows[base][kind].append((name, fields))
    return rows, order


def bits(names):
    indices = sorted(bus(name)[1] for name in names if bus(name)[1] is not None)
    base = bus(names[0])[0]
    if not indices:
        return base
    return f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{base}[{indices[0]}]"


def number(value):
    return f"{float(value):.2f}"


def edge_text(port, edge):
    return f"``{port}`` {'rising' if edge == 'rise' else 'falling'}"


def timing_cell(entry):
    """One mode and corner of one pin or bus."""
    parts = []
    if entry["setup"]:
        parts.append(f"setup {number(max(float(fields[3]) for fields in entry['setup']))}")
    if entry["hold"]:
        parts.append(f"hold {number(max(float(fields[3]) for fields in entry['hold']))}")
    if entry["output"]:
        early = min(float(fields[3]) for fields in entry["output"] if fields[3] != "-")
        late = max(float(fields[4]) for fields in entry["output"] if fields[4] != "-")
        parts.append(f"{early:.2f} to {late:.2f}")
    if entry["forwarded"]:
        early = min(float(fields[0]) for fields in entry["forwarded"])
        late = max(float(fields[1]) for fields in entry["forwarded"])
        parts.append(f"{early:.2f} to {late:.2f}")
    if entry["bound"]:
        delay = max(float(fields[0]) for fields in entry["bound"])
        slack = min(float(fields[1]) for fields in entry["bound"])
        parts.append(f"{delay:.2f} to its samplers (slack {slack:.2f})")
    return ", ".join(parts)


def clock_cell(entry):
    """The clock and edge that a pin is timed against, or the reason for none."""
    if entry["case"]:
        return f"none, held at {entry['case'][0][0]} by case analysis"
    if entry["forwarded"]:
        clock = entry["clock"][0][0]
        return f"``{clock}``, after ``{entry['forwarded'][0][2]}``"
    if entry["clock"]:
        clock, period = entry["clock"][0]
        return f"source of ``{clock}`` ({float(period):g} ns)"
    for kind in ("setup", "hold"):
        if entry[kind]:
            clock, port, edge = entry[kind][0][:3]
            return f"``{clock}``, {edge_text(port, edge)}"
    if entry["output"]:
        clock, port, edge = entry["output"][0][:3]
        where = "against" if clock != port and port.endswith("_o") else "after"
        return f"``{clock}``, {where} {edge_text(port, edge)}"
    if entry["bound"]:
        return "none, asynchronous"
    return "none, no path timed in this mode"


def entries(rows, base, only=None):
    entry = defaultdict(list)
    names = []
    for kind, items in rows[base].items():
        for name, fields in items:
            if only is not None and name not in only:
                continue
            entry[kind].append(fields)
            if name not in names:
                names.append(name)
    return entry, names


def reference(rows, base, name):
    """The clock edge that one bit is timed against, so that a bus is split where its bits differ."""
    for kind in ("setup", "hold", "output"):
        for bit, fields in rows[base][kind]:
            if bit == name:
                return tuple(fields[:3])
    return ()


def table(header, lines, widths=None):
    widths = widths or [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += [" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def plural(count, noun):
    if count == 1:
        return f"one {noun}"
    last = noun.split()[-1]
    return f"{count} {noun[:len(noun) - len(last)]}{last}s"


def sampled_text(entry):
    macros = defaultdict(set)
    units = set()
    counts = defaultdict(int)
    for fields in entry["bound"]:
        if len(fields) < 3 or not fields[2]:
            continue
        for item in fields[2].split(","):
            unit, count = item.rsplit(":", 1)
            if "/" in unit:
                instance, pin = unit.split("/", 1)
                macros[bus(pin)[0]].add(instance)
                continue
            name, pin = unit.split()
            if name.startswith("u_"):
                units.add(name)
            counts[{"RESET_B": "reset", "D": "data"}.get(pin, "other")] += int(count)
    parts = []
    for pin, instances in sorted(macros.items()):
        listed = sorted(instances)
        where = f"{listed[0]} to {listed[-1]}" if len(listed) > 2 else " and ".join(listed)
        parts.append(f"``{pin}`` of {where}")
    if counts["reset"]:
        parts.append(f"the reset pins of {plural(counts['reset'], 'register')}")
    if counts["data"]:
        parts.append(f"the data pins of {plural(counts['data'], 'register')}")
    if counts["other"]:
        parts.append(f"{plural(counts['other'], 'clock gate and latch pin')}")
    if units:
        parts[-1] += f" in {', '.join(sorted(units))}"
    return ", ".join(parts)


def provenance():
    def git(*args):
        return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()

    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no", "--", ".", ":!doc/pin_timing.rst")
    return commit + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder with MODE_CORNER.tsv")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    tables = {}
    order = []
    for mode in MODES:
        for corner in CORNERS:
            rows, bases = read_table(f"{options.tables}/{mode}_{corner}.tsv")
            tables[mode, corner] = rows
            order += [base for base in bases if base not in order]

    lines = [
        "Pin timing",
        "==========",
        "",
        "Every pin of ``ixora_tdc`` is listed here with its pad cell, the clock it is timed against and",
        "its timing at the slow and fast corners in operation (``func``) and in scan shift (``shift``).",
        "The figures come from the final routed chip with its extracted parasitics and the four",
        "partitions seen through their Liberty views, timed with ``constraints/ixora_tdc.func.sdc``",
        "and ``constraints/ixora_tdc.shift.sdc`` as the flow times a level. They include the",
        "constraints' clock uncertainty and 5% derate. Times are in ns.",
        "",
        "This page is generated by ``make pin-timing`` (``scripts/pin_timing.tcl`` for the tables,",
        f"``scripts/pin_timing_page.py`` for the page) at commit {provenance()}. Edit those, not this",
        "page.",
        "",
        "Corners",
        "-------",
        "",
    ]
    lines += [f"- {CORNER_TEXT[corner]}" for corner in CORNERS]
    lines += [
        "",
        "Every output drives the board load of the constraints, and every input is driven as by a",
        "buffer of drive 4 (``sg13g2_buf_4``), which gives the input transitions below.",
        "",
        "Pins",
        "----",
        "",
    ]

    pin_lines = []
    for base in order:
        entry, pin_names = entries(tables["func", "slow"], base)
        if not entry["pin"]:
            continue
        direction = entry["pin"][0][0]
        pads = sorted({fields[1] for fields in entry["pin"] if len(fields) > 1 and fields[1]})
        if direction == "input":
            slow = max(float(fields[1]) for fields in entry["transition"])
            fast_entry, _ = entries(tables["func", "fast"], base)
            fast = min(float(fields[0]) for fields in fast_entry["transition"])
            load = f"transition {fast:.2f} to {slow:.2f}"
        else:
            loads = sorted({fields[0] for fields in entry["load"]})
            if not loads:
                raise SystemExit(f"pin_timing_page: no load for {base}")
            load = f"load {', '.join(loads)} pF"
        pin_lines.append([f"``{bits(pin_names)}``", direction, ", ".join(pads), load])
    lines += table(["Pin", "Dir", "Pad cell", "Load (pF) or input transition (ns)"], pin_lines)

    titles = {"func": "Operation", "shift": "Scan shift"}
    notes = {
        "func": [
            "Setup is the least time before the capturing edge at which the pin may change, and hold the",
            "least time after the edge that the input delay counts from. An output gives its earliest and",
            "latest change after the named edge at its pins, and the link outputs against the falling edge",
            "of the forwarded clock at ``link_clk_o``. Tubes, trigger and reset are bounded from their pads",
            "to the first element that samples them.",
        ],
        "shift": [
            "In scan shift ``clk_core_i`` clocks every register, and the tester drives every synchronous",
            "input 10 to 15 ns after its rising edge and strobes every output 5 ns before the next one.",
            "``clk_link_i`` and ``spi_sck_i`` reach no register, because the test multiplexers put",
            "``clk_core`` on their roots.",
        ],
    }
    for mode in MODES:
        lines += ["", titles[mode], "-" * len(titles[mode]), ""] + notes[mode] + [""]
        mode_lines = []
        for base in order:
            rows = tables[mode, "slow"]
            if not rows[base]["pin"]:
                continue
            groups = defaultdict(list)
            for name, _ in rows[base]["pin"]:
                groups[reference(rows, base, name)].append(name)
            for pin_names in groups.values():
                entry, _ = entries(rows, base, pin_names)
                if mode == "shift" and (entry["setup"] or entry["hold"]):
                    budget = SHIFT_INPUT_BUDGET[(entry["setup"] or entry["hold"])[0][2]]
                elif mode == "shift" and entry["output"]:
                    budget = SHIFT_OUTPUT_BUDGET[entry["output"][0][2]]
                else:
                    budget = BUDGETS.get((mode, base), "")
                cells = [timing_cell(entries(tables[mode, corner], base, pin_names)[0]) for corner in CORNERS]
                mode_lines.append([f"``{bits(pin_names)}``", clock_cell(entry), budget] + cells)
        lines += table(["Pin", "Clock", "Budget", "Slow", "Fast"], mode_lines)

    lines += [
        "",
        "Asynchronous pins",
        "-----------------",
        "",
        "Tubes, trigger, reset and select are asynchronous to the core clock. Each must hold its level for",
        "the minimum pulse below, and reaches the elements listed, whose synchronizers or both-edge",
        "samplers take it. The delay from the pad is that of operation at the slow corner.",
        "",
    ]
    async_lines = []
    for base, pulse in PULSES.items():
        entry, pin_names = entries(tables["func", "slow"], base)
        delay = max((float(fields[0]) for fields in entry["bound"]), default=None)
        async_lines.append([f"``{bits(pin_names)}``", pulse, sampled_text(entry),
                            f"{delay:.2f}" if delay is not None else ""])
    lines += table(["Pin", "Minimum pulse", "Sampled by", "Delay"], async_lines)

    lines += [
        "",
        "Partition pins",
        "--------------",
        "",
        "The pins of ``tdc_part`` are not listed here. Their timing is given by the partition's Liberty",
        "views at each corner (``tdc_part_slow.lib``, ``tdc_part_typ.lib``, ``tdc_part_fast.lib``),",
        "which the hand-off carries and which this page's figures already take in.",
        "",
    ]
    with open(options.out, "w") as page:
        page.write("\n".join(lines))


if __name__ == "__main__":
    main()
