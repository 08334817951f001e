# TopMetal2 spacing of wide lines (the kit's TM2.bR) in a layout: every pair of TopMetal2 shapes of which one is
# wider than TM2_WIDE_UM and that run side by side for more than TM2_RUN_UM must be TM2_SPACE_UM apart.
# The layout is TM2_GDS, or where that does not exist yet TM2_DEF read with the technology TM2_TECH and the
# LEFs TM2_LEFS, whose TopMetal2 is then the DEF's own wiring, straps and rings and pins.
import os
import sys

import klayout.db as db

from pending import PendingError, last_line, listed_verdict

name = "tm2_spacing"


def fail(message):
    print(f"{name}: {message}")
    sys.exit(1)


def setting(variable):
    value = os.environ.get(variable)
    if not value:
        fail(f"no {variable} in the environment")
    return value


def number(variable):
    try:
        return float(setting(variable))
    except ValueError:
        fail(f"{variable} is not a number: {os.environ[variable]}")


level = setting("TM2_LEVEL")
space = number("TM2_SPACE_UM")
wide = number("TM2_WIDE_UM")
run = number("TM2_RUN_UM")
gds = os.environ.get("TM2_GDS", "")

# layout
layout = db.Layout()
if gds and os.path.exists(gds):
    source = f"GDS {gds}"
    layout.read(gds)
else:
    design = setting("TM2_DEF")
    if not os.path.exists(design):
        fail(f"no GDS {gds or '(none given)'} and no DEF {design}")
    technology = db.Technology()
    technology.load(setting("TM2_TECH"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in setting("TM2_LEFS").split()]
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(setting("TM2_TECH"))), config.map_file)
    config.read_lef_with_def = False
    layout.read(design, options)
    source = f"DEF {design}, no GDS yet"

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {source}")
top = tops[0]
dbu = layout.dbu


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# TopMetal2 drawing is 134/0, the inductor marker 27/0, which the kit's deck leaves out of this rule
metal = region(134, 0).merged()
if metal.is_empty():
    fail(f"no TopMetal2 shapes in {source}")
half = round(wide / 2 / dbu)
inductor = region(27, 0)


# Each polygon's wide parts are checked against every other polygon. Checked against the whole layer in one
# pass, the polygon's own edges, which lie on those of its wide parts, shield the pair from being seen.
def pairs(distance):
    found = {}
    for polygon in metal.each():
        own = db.Region(polygon)
        wide_parts = (own - inductor).sized(-half).sized(half)
        if wide_parts.is_empty():
            continue
        for pair in (metal - own).separation_check(
                wide_parts, round(distance / dbu), whole_edges=False, metrics=db.Metrics.Euclidian,
                min_projection=round((run + 0.001) / dbu)).each():
            edges = sorted([str(pair.first), str(pair.second)])
            found[tuple(edges)] = pair
    return list(found.values())


wide_count = (metal - inductor).sized(-half).sized(half).count()


def where(pair):
    box = pair.bbox()
    return f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um"


print(f"{name}: {level}, {source}, top cell {top.name}")
print(f"---- {'shapes':34} {metal.count()} TopMetal2 polygons, {wide_count} parts wider than {wide:g} um")

# The nearest pairs are looked for out to twice the rule, so that a clean layout still shows its worst pair.
nearby = sorted(pairs(2 * space), key=lambda pair: pair.distance())
violations = [pair for pair in nearby if pair.distance() * dbu < space - 1e-9]
count = len(violations)
if nearby:
    worst = nearby[0]
    figure = f"worst pair {worst.distance() * dbu:.3f} um apart at {where(worst)}"
else:
    figure = f"no pair within {2 * space:g} um"
figure = f"{count} pairs under {space:g} um, {figure}, rule TM2.bR ({space:g} um where wider than {wide:g} um over {run:g} um)"
for pair in violations[:10]:
    print(f"     {pair.distance() * dbu:8.3f} um at {where(pair)}")

# the pending list, as every check of the project reads it
key = f"{level}.{name}.tm2_spacing"
try:
    verdict, figure = listed_verdict(count == 0, key, figure)
except PendingError as error:
    fail(str(error))
print(f"{verdict:4} {'tm2_spacing':34} {figure}")
print(last_line(name, int(verdict not in ("PASS", "MISS")), ["tm2_spacing"] if verdict == "MISS" else []))
sys.exit(0 if verdict in ("PASS", "MISS") else 1)
