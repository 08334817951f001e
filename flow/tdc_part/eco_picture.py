import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, def_file, released_def, lefs, png, width = sys.argv[1:7]


def components(path):
    names = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.strip().startswith("- "):
            names[line.split()[1]] = line
    return names


# every cell that the released layout lacks, fill aside
released = components(released_def)

# cell sizes from the LEFs, in um
sizes = {}
for lef in lefs.split():
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# the marked cells' boxes, from the placed components of the DEF
boxes = []
units = 1000.0
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
        break
for name, line in components(def_file).items():
    words = line.split()
    if name in released or "_fill_" in words[2]:
        continue
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
    if place is None or words[2] not in sizes:
        sys.exit(f"eco_picture: no place or size for {name}")
    x, y = int(place.group(1)) / units, int(place.group(2)) / units
    w, h = sizes[words[2]]
    if place.group(3) in ("E", "W", "FE", "FW"):
        w, h = h, w
    boxes.append(db.DBox(x, y, x + w, y + h))
if not boxes:
    sys.exit("eco_picture: the layout has no cell that the released one lacks")

view = lay.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = layout.top_cell()
marker = layout.layer(db.LayerInfo(1000, 0, "eco"))
for box in boxes:
    # a margin of 3 um, so that a single cell shows at the picture's scale
    top.shapes(marker).insert(box.enlarged(3.0, 3.0))
view.add_missing_layers()
view.max_hier()

# released layers dimmed, the ECO's cells in solid red on top
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    if props.source_layer == 1000:
        props.fill_color = 0xff2020
        props.frame_color = 0xff2020
        props.dither_pattern = 0
    else:
        props.transparent = True
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
bbox = top.dbbox()
height = int(int(width) * bbox.height() / bbox.width())
view.save_image(png, int(width), height)
print(f"eco_picture: {len(boxes)} cells marked in {png}")
