import re
import sys

import pya

# Variables given by klayout -rd NAME=VALUE.
design_def = globals()["def_file"]
gds_file = globals()["gds_file"]
technology_file = globals()["technology"]
lef_files = globals()["lef_files"].split()
cell_layouts = globals()["cell_gds"].split()
block_layouts = globals().get("block_gds", "").split()
black_boxes = globals().get("black_boxes", "").split()

# DEF WITH THE PLATFORM'S LAYER MAP
# Every macro is read as an empty cell, to be filled from the cell and block layouts.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)

# CELL AND BLOCK LAYOUTS
# Cells that already hold shapes keep them, so the kit cells inside a block's GDS do not
# land twice. Empty cells take the layout of the same name.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_layouts + block_layouts:
    layout.read(path, merge_options)

# BLACK BOXES
# Macros with no layout may stay empty only if a pattern names them.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in placed:
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if not any(re.fullmatch(pattern, cell.name) for pattern in black_boxes):
            empty.append(cell.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.delete()

# MIRRORED BLOCKS
# The DEF reader puts a block's origin at its DEF location whatever its orientation, because
# the block's cell was empty when it was placed. A DEF location is the lower left corner of
# the placed outline, so each block instance is moved until its outline starts there.
block_names = set()
for path in block_layouts:
    block_layout = pya.Layout()
    block_layout.read(path)
    block_names.add(block_layout.top_cell().name)

for instance in list(top.each_inst()):
    if instance.cell.name not in block_names:
        continue
    turn = pya.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0)
    corner = (turn * instance.cell.bbox()).p1
    if corner.x != 0 or corner.y != 0:
        moved = pya.Trans(instance.trans.rot, instance.trans.is_mirror(),
                          instance.trans.disp.x - corner.x, instance.trans.disp.y - corner.y)
        instance.trans = moved
        print(f"moved {instance.cell.name} to {moved}")

# No time stamps, so that the same database always streams the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"wrote {gds_file} with {layout.cells()} cells")
