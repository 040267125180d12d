# GDS merge

import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
lefs = os.environ["MERGE_LEFS"].split()
sources = os.environ["MERGE_GDS"].split()
empty_allowed = re.compile(os.environ.get("MERGE_EMPTY_ALLOWED", "^$"))

# Read the routed DEF with the kit's layer map, the LEFs given by full path
technology = db.Technology()
technology.load(os.environ["MERGE_TECHNOLOGY"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.environ["MERGE_DEF"], options)
top = layout.cell(design)
print(f"merge: {os.environ['MERGE_DEF']} read, {layout.cells()} cells")

# Empty the cells that the LEFs drew, so that the real layouts take their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Read the cell and block layouts over them
for source in sources:
    layout.read(source)
    print(f"merge: {source} read")

# Copy the design's tree alone into the output
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
faults = 0
for cell in output.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"merge: cell {cell.name} has no layout")
        faults += 1
for cell in output.top_cells():
    if cell.name != design:
        print(f"merge: cell {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(1)
# Write no creation or modification time, so that the same inputs give the same bytes
save_options = db.SaveLayoutOptions()
save_options.set_format_from_filename(os.environ["MERGE_OUTPUT"])
save_options.gds2_write_timestamps = False
output.write(os.environ["MERGE_OUTPUT"], save_options)
print(f"merge: {os.environ['MERGE_OUTPUT']} written")
