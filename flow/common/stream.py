import os
import sys

import pya

top_name = os.environ["TOP"]


# KLayout turns a text given to sys.exit into a zero exit code.
def fail(message):
    print(f"Stream: {message}", file=sys.stderr)
    sys.exit(1)


# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF files are given with their full paths, because the technology file
# counts its own from the DEF's folder.
technology = pya.Technology()
technology.load(os.environ["TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in the DEF")

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF abstract. Those cells are
# emptied and the kit's layouts are read into them by name. Vias stay as the
# DEF reader drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)

# Only the tree under the top goes into the stream.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

# CHECKS
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
if empty:
    fail(f"{len(empty)} cells without a layout, such as {', '.join(empty[:5])}")

stream.write(os.environ["GDS"])
print(f"Stream: {top_name}, {stream.cells()} cells, {top.child_instances()} instances")
