#!/usr/bin/env python3
# $PYTHON_EXE scripts/gds_compare.py A.gds B.gds [--names LYP] [--threads N] [--tile UM]
# Exit 0 when the two layouts are the same shapes on every layer, 2 when any layer differs, and 1 when a
# file cannot be read or parsed.
import argparse
import collections
import hashlib
import itertools
import os
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB, BGNSTR, STRNAME = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06
RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
    0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE",
    0x2D: "BOX", 0x2E: "BOXTYPE",
}


def fail(message):
    print(f"gds_compare: {message}", flush=True)
    sys.exit(1)


# record stream
def records(path):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    view = memoryview(data)
    position = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or length % 2 or position + length > len(data):
            fail(f"{path}: no valid GDS record at byte {position}")
        yield position, kind, view[position + 4:position + length]
        if kind == ENDLIB:
            return
        position += length
    fail(f"{path}: ends at byte {position} without ENDLIB")


# the file's sum, and its sum with every library and structure date written as zero
def checksums(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    plain = hashlib.md5(data).hexdigest()
    position = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if kind in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
        if kind == ENDLIB or length < 4:
            break
        position += length
    return plain, hashlib.md5(data).hexdigest()


def words(body):
    return [int.from_bytes(body[i:i + 2], "big", signed=True) for i in range(0, len(body), 2)]


def stamp(body):
    values = words(body)
    if len(values) < 6:
        return "(none)"
    year, month, day, hour, minute, second = values[:6]
    return f"{year:04d}-{month:02d}-{day:02d} {hour:02d}:{minute:02d}:{second:02d}"


def real(body):
    value = int.from_bytes(body, "big")
    sign = -1 if value >> 63 else 1
    exponent = ((value >> 56) & 0x7F) - 64
    return sign * (value & ((1 << 56) - 1)) / (1 << 56) * 16.0 ** exponent


def text(body):
    return bytes(body).rstrip(b"\0").decode("ascii", "replace")


def walk(path_a, path_b):
    summary = {"records": [0, 0], "timestamps": 0, "other": 0, "differences": [], "names": [[], []]}
    header = [{}, {}]
    structure = ""
    missing = (None, None, None)
    for record_a, record_b in itertools.zip_longest(records(path_a), records(path_b), fillvalue=missing):
        for side, (_, kind, body) in enumerate((record_a, record_b)):
            if kind is None:
                continue
            summary["records"][side] += 1
            if kind == HEADER:
                header[side]["version"] = words(body)[0]
            elif kind == LIBNAME:
                header[side]["library"] = text(body)
            elif kind == UNITS:
                header[side]["units"] = f"{real(body[:8]):g} user, {real(body[8:16]):g} m"
            elif kind == BGNLIB:
                header[side]["modified"] = stamp(body)
                header[side]["accessed"] = stamp(body[12:])
            elif kind == STRNAME:
                summary["names"][side].append(text(body))
        if record_a[1] == STRNAME:
            structure = text(record_a[2])
        if record_a[1] == record_b[1] and record_a[2] == record_b[2]:
            continue
        if record_a[1] == record_b[1] and record_a[1] in (BGNLIB, BGNSTR):
            summary["timestamps"] += 1
            continue
        summary["other"] += 1
        if len(summary["differences"]) < 10:
            kind_a = RECORD_NAMES.get(record_a[1], record_a[1])
            kind_b = RECORD_NAMES.get(record_b[1], record_b[1])
            summary["differences"].append(f"byte {record_a[0]}, {kind_a} against {kind_b}, in {structure or 'header'}")
    return header, summary


# layer names
def layer_names(path):
    names = {}
    if not path:
        return names
    try:
        properties = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f"cannot read layer names from {path}: {error}")
    for entry in properties.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names.setdefault((int(layer), int(datatype)), name)
    return names


def load(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


# the XOR skips labels, so they are compared by string and place
def labels(top, index):
    found = collections.Counter()
    for label in db.Texts(top.begin_shapes_rec(index)).each():
        found[(label.string, label.x, label.y)] += 1
    return found


def shape_count(layout, index):
    return sum(cell.shapes(index).size() for cell in layout.each_cell())


# whole die, tile by tile, merged afterwards so that a shape cut by a tile edge counts once
def xor(top_a, index_a, top_b, index_b, dbu, tile, threads):
    processor = db.TilingProcessor()
    processor.input("a", top_a.begin_shapes_rec(index_a))
    processor.input("b", top_b.begin_shapes_rec(index_b))
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    result = db.Region()
    processor.output("o", result)
    processor.queue("_output(o, a ^ b)")
    processor.execute("xor")
    return result.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--names", default="")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=500.0)
    arguments = parser.parse_args()
    started = time.time()

    for path in (arguments.first, arguments.second):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")

    # header and records
    header, summary = walk(arguments.first, arguments.second)
    for side, path in enumerate((arguments.first, arguments.second)):
        fields = header[side]
        print(f"{'AB'[side]}: {path}")
        print(f"   version {fields.get('version')}, library {fields.get('library')}, units {fields.get('units')}")
        print(f"   library modified {fields.get('modified')}, accessed {fields.get('accessed')}")
        print(f"   {summary['records'][side]} records, {len(summary['names'][side])} structures")
        plain, dateless = checksums(path)
        print(f"   MD5 {plain}, with the dates cleared {dateless}")
    names_a, names_b = summary["names"]
    if names_a == names_b:
        print("structures: same names in the same order")
    elif sorted(names_a) == sorted(names_b):
        print("structures: same names in another order")
    else:
        only_a = sorted(set(names_a) - set(names_b))
        only_b = sorted(set(names_b) - set(names_a))
        print(f"structures: {len(only_a)} only in A {only_a[:5]}, {len(only_b)} only in B {only_b[:5]}")
    print(f"records: {summary['timestamps']} BGNLIB or BGNSTR records differ in their dates, "
          f"{summary['other']} other records differ")
    for line in summary["differences"]:
        print(f"   {line}")
    print(f"records compared in {time.time() - started:.0f} s")

    # geometry
    layout_a, top_a = load(arguments.first)
    layout_b, top_b = load(arguments.second)
    if layout_a.dbu != layout_b.dbu:
        fail(f"database units differ: {layout_a.dbu} against {layout_b.dbu}")
    if top_a.name != top_b.name:
        print(f"top cells differ: {top_a.name} against {top_b.name}")
    print(f"top {top_a.name}, {layout_a.cells()} and {layout_b.cells()} cells, "
          f"die {top_a.dbbox()} and {top_b.dbbox()}")

    names = layer_names(arguments.names)
    infos = {}
    for layout in (layout_a, layout_b):
        for info in layout.layer_infos():
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    differing = 0
    print(f"{'layer':>8}  {'name':<20} {'shapes A':>10} {'shapes B':>10} {'xor':>8} {'labels':>7}")
    for key in sorted(infos):
        index_a = layout_a.layer(infos[key])
        index_b = layout_b.layer(infos[key])
        count_a = shape_count(layout_a, index_a)
        count_b = shape_count(layout_b, index_b)
        difference = xor(top_a, index_a, top_b, index_b, layout_a.dbu, arguments.tile, arguments.threads)
        labels_a, labels_b = labels(top_a, index_a), labels(top_b, index_b)
        moved = sum(((labels_a - labels_b) + (labels_b - labels_a)).values())
        where = f"  in {difference.bbox().to_dtype(layout_a.dbu)}" if not difference.is_empty() else ""
        print(f"{key[0]:>5}/{key[1]:<2}  {names.get(key, ''):<20} {count_a:>10} {count_b:>10} "
              f"{difference.count():>8} {moved:>7}{where}", flush=True)
        if moved or not difference.is_empty():
            differing += 1

    print(f"gds_compare: {differing} of {len(infos)} layers differ, {time.time() - started:.0f} s")
    return 2 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
