# ------------------------------------------------------------------------------
# gds.py
# Routed DEF merged with the cells' layouts into GDS
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r gds.py -rd def_file=... -rd gds_file=... -rd top=...
#   -rd tech_file=LYT -rd lef_files="..." -rd cell_gds="..." -rd block_gds="..."
#   -rd black_boxes=REGEX

import os
import re
import sys

import pya

# ==============================================================================
# DEF with the platform's layer map
# ==============================================================================

# The technology file names its LEF by a path relative to the flow's own
# folder, so every LEF is given here by its full path. Without the
# technology LEF the DEF's vias would be lost with a mere warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds: the DEF holds no cell {top}")
    sys.exit(1)

# Cells other than the top and the DEF's vias hold only their LEF views
# here, which give way to the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ==============================================================================
# Standard cells
# ==============================================================================

library_cells = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
    layout.read(path)

# ==============================================================================
# Hardened blocks
# ==============================================================================

# A block's own GDS is read into the block's cell by name. Its standard
# cells are emptied first, so that they bring no second copy of the kit's
# shapes, and its other cells (vias of its own DEF) take the block's name
# first, since the top's vias may share their names. Black boxes keep
# theirs.
allowed = re.compile(black_boxes) if black_boxes else None
for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    if layout.cell(block_top.name) is None:
        print(f"gds: the design has no instance of the block {block_top.name}")
        sys.exit(1)
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in library_cells:
            cell.clear()
        elif allowed is None or not allowed.fullmatch(cell.name):
            cell.name = f"{block_top.name}_{cell.name}"
    staged = os.path.join(os.path.dirname(gds_file), f"{block_top.name}.merge.gds")
    block.write(staged)
    layout.read(staged)
    os.remove(staged)

# ==============================================================================
# Output
# ==============================================================================

# Only the top's own tree is written, and a cell left without a layout fails
# unless it is a black box such as the SRAMs
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() != result_top.cell_index():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed in {top}")
        errors += 1

if errors:
    sys.exit(1)

# Without time stamps the same layout streams to the same file, so a run of
# sign-off on it stays valid when the merge is made again
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"gds: {result.cells()} cells written")
