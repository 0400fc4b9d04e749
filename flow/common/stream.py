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
cell_names = set()
for path in os.environ["CELL_GDS"].split():
    library = pya.Layout()
    library.read(path)
    cell_names.update(cell.name for cell in library.each_cell())
    layout.read(path)

# BLOCK LAYOUTS
# A hardened block's stream holds the kit's cells too, and vias whose names
# may clash with the top's. Its top cell is filled from it, kit cells are
# shared with the top, and every other cell is copied under the block's name.
for path in os.environ.get("BLOCK_GDS", "").split():
    block_layout = pya.Layout()
    block_layout.read(path)
    block_top = block_layout.top_cell()
    target = layout.cell(block_top.name)
    if target is None:
        fail(f"block {block_top.name} of {path} is not placed in the DEF")
    target.clear()
    for index in block_layout.layer_indexes():
        target.shapes(layout.layer(block_layout.get_info(index))).insert(block_top.shapes(index))
    copies = {}
    for instance in block_top.each_inst():
        child = block_layout.cell(instance.cell_index)
        if child.name in cell_names:
            mapped = layout.cell(child.name)
        else:
            if child.name not in copies:
                copy = layout.create_cell(f"{block_top.name}_{child.name}")
                copy.copy_tree(child)
                copies[child.name] = copy
            mapped = copies[child.name]
        array = instance.cell_inst.dup()
        array.cell_index = mapped.cell_index()
        target.insert(array)

# Only the tree under the top goes into the stream.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

# CHECKS
# A black box (EMPTY_CELLS) has no layout of its own.
allowed = set(os.environ.get("EMPTY_CELLS", "").split())
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name not in allowed)
if empty:
    fail(f"{len(empty)} cells without a layout, such as {', '.join(empty[:5])}")

stream.write(os.environ["GDS"])
print(f"Stream: {top_name}, {stream.cells()} cells, {top.child_instances()} instances")
