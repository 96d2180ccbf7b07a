# stpb_cluster GDS merge

import os
import sys
import time

import klayout.db as db

start = time.time()


def progress(message):
    print(f"== gds {time.time() - start:8.1f} s  {message}", flush=True)


# Read the inputs
names = ["GDS_DEF", "GDS_LYT", "GDS_CELLS", "GDS_OUT"]
missing = [name for name in names if not os.environ.get(name)]
if missing:
    sys.exit(f"gds: environment variable {', '.join(missing)} is not set")
def_path = os.environ["GDS_DEF"]
lyt_path = os.environ["GDS_LYT"]
cell_paths = os.environ["GDS_CELLS"].split()
out_path = os.environ["GDS_OUT"]
for path in [def_path, lyt_path] + cell_paths:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"gds: missing or empty input {path}")

# Load the cell layouts that replace the LEF views
technology = db.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
config = options.lefdef_config
macro_layouts = []
for path in cell_paths:
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)
    progress(f"{layout.cells()} cells read from {path}")
config.macro_layouts = macro_layouts
# Take every macro's layout by its name. By default the reader does so only
# for a LEF macro with a FOREIGN statement, which the SRAM's LEF lacks, and
# the SRAM was drawn from its LEF pins and obstructions.
config.macro_resolution_mode = 2

# Leave out placement blockages and regions, which have no layer in the kit
config.produce_placement_blockages = False
config.produce_regions = False

# Read the routed DEF
# The LEF paths of the technology file are absolute, because relative ones
# count from the DEF's folder and a missing LEF only warns.
top = db.Layout()
top.read(def_path, options)
top_cell = top.top_cells()
if len(top_cell) != 1:
    sys.exit(f"gds: expected one top cell, found {len(top_cell)}")
top_cell = top_cell[0]
progress(f"{def_path} read, top cell {top_cell.name}")

# Check that every placed cell comes from the GDS
# Without a layout the reader draws a cell from its LEF view, which holds
# pins and obstructions alone. Vias are drawn from the technology.
given = set()
for layout in macro_layouts:
    given.update(cell.name for cell in layout.each_cell())
placed = {instance.cell.name for instance in top_cell.each_inst()}
missing = sorted(name for name in placed if name not in given and not name.startswith("VIA_"))
if missing:
    sys.exit(f"gds: {len(missing)} placed cells have no layout in the GDS, such as {', '.join(missing[:5])}")

# Check that each placed cell holds its layout, not its LEF view
sources = {}
for layout in macro_layouts:
    for cell in layout.each_cell():
        sources[cell.name] = cell
drawn_from_lef = []
for name in sorted(placed):
    if name.startswith("VIA_"):
        continue
    source = sources[name]
    merged = top.cell(name)
    if merged.child_cells() != source.child_cells() or merged.dbbox() != source.dbbox():
        drawn_from_lef.append(name)
if drawn_from_lef:
    sys.exit(f"gds: {len(drawn_from_lef)} placed cells differ from their GDS, such as {', '.join(drawn_from_lef[:5])}")
progress(f"{len(placed)} distinct cells placed, each with its own layout")

# Copy the top's pin shapes to the drawing layers
# The DEF's pins land on datatype 16 only, which DRC and the wires of a
# parent do not count as metal.
copied = 0
for index in top.layer_indexes():
    info = top.get_info(index)
    if info.datatype != 16 or info.layer not in range(67, 73):
        continue
    shapes = top_cell.shapes(index)
    if shapes.is_empty():
        continue
    drawing = top.layer(info.layer, 20)
    top_cell.shapes(drawing).insert(shapes)
    copied += shapes.size()
progress(f"{copied} pin shapes copied to datatype 20")

# Write the merged layout
top.write(out_path)
progress(f"written {out_path}")
