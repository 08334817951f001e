# klayout -zz -r fill.py -rd input=GDS -rd output=GDS [-rd layers="activ poly metal top"]
import math
import time
import klayout.db as db

started = time.time()
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
chosen = globals().get("layers", "activ poly metal top").split()


def um(value):
    return int(round(value / dbu))


def index(spec):
    return layout.find_layer(*spec)


# drawn shapes of the whole hierarchy near a box, grown by a spacing and 10 nm more against rounding
def drawn(box, specs, space=0.0):
    region = db.Region()
    for spec in specs:
        if index(spec) is not None:
            region.insert(top.begin_shapes_rec_overlapping(index(spec), box))
    region.merge()
    return region.sized(um(space + 0.01)) if space else region


# fill area
# Fill stays inside the seal ring, found by its EdgeSeal layer. A layout without one (a partition) is
# filled 2 um inside its outline, clear of the wires that the level above brings to its edge.
seal = index((39, 0))
if seal is not None and not top.bbox_per_layer(seal).empty():
    inner = db.Region(top.begin_shapes_rec(seal)).merged().holes()
else:
    inner = db.Region(top.bbox()).sized(-um(2.0))

# cell outlines
# Activ and GatPoly fill never lie over a cell, so every cell with a front-end layer is kept out,
# except the seal ring itself.
front_end = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (26, 0)]
device_cells = set()
for cell in layout.each_cell():
    if seal is not None and not cell.bbox_per_layer(seal).empty():
        continue
    if any(index(spec) is not None and not cell.bbox_per_layer(index(spec)).empty() for spec in front_end):
        device_cells.add(cell.cell_index())


def outlines(box):
    region = db.Region()
    for instance in top.each_overlapping_inst(box):
        if instance.cell_index in device_cells:
            region.insert(instance.bbox())
    return region.sized(um(1.0))


# fill kinds
# Each kind fills one layer with boxes on grids from the die's origin, wherever a box fits between its
# keep-outs, and a later grid fills what the earlier ones leave, a margin away from their boxes. Activ
# squares and the two GatPoly bars share one 5.6 um grid and never overlap, so no fill forms a gate, and
# the bars need no margin since the grid keeps them 0.85 um apart. Keep-outs are (layers, spacing), from
# the kit's AFil, GFil, MFil, TM1Fil and TM2Fil rules.
activ_keepout = [
    ([(1, 0), (1, 20), (1, 22)], 0.42),
    ([(5, 0), (6, 0), (5, 22)], 1.1),
    ([(31, 0), (32, 0), (26, 0), (7, 21), (28, 0)], 1.0),
    ([(46, 21)], 1.5),
    ([(1, 23)], 0.0),
]
poly_keepout = [
    ([(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)], 1.1),
    ([(31, 0), (32, 0), (26, 0)], 1.1),
    ([(5, 22)], 0.8),
    ([(5, 23)], 0.0),
]


def metal_keepout(number, space, trans):
    return [
        ([(number, 0), (number, 2), (number, 22)], space),
        ([(26, 0)], trans),
        ([(number, 23), (number, 24), (160, 0)], 0.0),
    ]


# (group, layer name, layer, keep-out, margin, boxes as (size, offset, pitch))
kinds = [
    ("activ", "Activ", (1, 22), activ_keepout, 0.0, [((3.2, 3.2), (0.0, 0.0), 5.6)]),
    ("poly", "GatPoly", (5, 22), poly_keepout, 0.0, [((3.2, 1.2), (0.0, 3.8), 5.6), ((1.2, 3.2), (3.8, 0.0), 5.6)]),
]
for number, name in [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]:
    kinds.append(("metal", name, (number, 22), metal_keepout(number, 0.42, 1.0), 0.42,
                  [((3.0, 3.0), (0.0, 0.0), 4.2), ((1.0, 1.0), (0.0, 0.0), 1.5)]))
for number, name in [(126, "TopMetal1"), (134, "TopMetal2")]:
    kinds.append(("top", name, (number, 22), metal_keepout(number, 3.0, 4.9), 3.0, [((6.0, 6.0), (0.0, 0.0), 9.0)]))

# fill in tiles
# A tile is a whole number of every pitch of its kind, so each box lies in exactly one tile, and the
# keep-outs are drawn from a halo around it.
halo = um(6.0)
area = top.bbox()
for group, name, spec, keepout, margin, boxes in kinds:
    if group not in chosen:
        continue
    kind_started = time.time()
    fill_layer = layout.layer(*spec)
    scratch = layout.create_cell("fill_scratch")
    cells = []
    for size, offset, pitch in boxes:
        cells.append(layout.create_cell(f"fill_box_{len(cells)}"))
        cells[-1].shapes(fill_layer).insert(db.Box(0, 0, um(size[0]), um(size[1])))
    step = math.lcm(*[um(pitch) for size, offset, pitch in boxes])
    step *= max(1, um(200.0) // step)
    placed = 0
    for x in range(area.left // step * step, area.right, step):
        for y in range(area.bottom // step * step, area.top, step):
            tile = db.Box(x, y, x + step, y + step)
            free = inner & db.Region(tile)
            if group in ("activ", "poly"):
                free -= outlines(tile.enlarged(halo, halo))
            if free.is_empty():
                continue
            near = free.bbox().enlarged(halo, halo)
            for specs, space in keepout:
                free -= drawn(near, specs, space)
            for cell, (size, offset, pitch) in zip(cells, boxes):
                rest = db.Region()
                scratch.fill_region(free, cell.cell_index(), cell.bbox(), db.Vector(um(pitch), 0),
                                    db.Vector(0, um(pitch)), db.Point(um(offset[0]), um(offset[1])), rest,
                                    db.Vector(um(margin + 0.01), um(margin + 0.01)), rest)
                free = rest
            scratch.flatten(False)
            placed += scratch.shapes(fill_layer).size()
            top.shapes(fill_layer).insert(scratch.shapes(fill_layer))
            scratch.clear()
    for cell in [scratch] + cells:
        layout.delete_cell(cell.cell_index())
    print(f"fill: {name}, {placed} boxes, {time.time() - kind_started:.0f} s", flush=True)

layout.write(output)
print(f"fill: wrote {output} in {time.time() - started:.0f} s", flush=True)
