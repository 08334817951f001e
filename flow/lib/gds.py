# klayout -zz -r gds.py -rd tech=LYT -rd design=DEF -rd lefs="LEF ..." -rd cells="GDS ..." -rd out=GDS
import os
import sys
import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, since the technology's own count from the DEF's folder and a miss there
# only loses the vias, with a warning
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.read_lef_with_def = False

# cells and macros take their drawn layouts from the kit's GDS, through the LEFs' FOREIGN names
config.macro_resolution_mode = 0
config.macro_layout_files = [os.path.abspath(path) for path in cells.split()]

layout = db.Layout()
layout.read(design, options)


# klayout ends with status 0 on a SystemExit that carries a message, so each failure prints and exits with 1
def fail(message):
    print(message, flush=True)
    sys.exit(1)


tops = layout.top_cells()
if len(tops) != 1:
    fail(f"gds: {len(tops)} top cells: {[cell.name for cell in tops]}")
top = tops[0]

# every instantiated cell must have a drawn layout, apart from the SRAMs' empty placeholders, one and two ports
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not cell.name.startswith(("RM_IHPSG13_1P_BITKIT_16x2_", "RM_IHPSG13_2P_BITKIT_16x2_")):
        empty.append(cell.name)
if empty:
    fail(f"gds: cells without layout: {sorted(empty)[:20]}")

layout.write(out)
print(f"gds: wrote {out}, top {top.name}, {layout.cells()} cells")
