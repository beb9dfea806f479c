# Final GDS: the routed DEF with the layouts of its cells and partitions

import os
import re
import sys
import tempfile

import pya


def words(name):
    return globals().get(name, "").split()


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = words("lefs")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# The DEF reader draws each cell from its LEF; those shapes are dropped so
# that only the real layouts remain. Vias keep the geometry the DEF gave.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Partitions
# A partition's GDS repeats the kit's cells and has vias of its own. The
# kit's cells are emptied there, to be filled once from the kit below, and
# its vias are renamed so that they cannot merge with the top's. Macros
# without a layout keep their names.
allowed = re.compile(globals().get("allow_empty", "^$"))
cell_names = set()
for path in words("cells"):
    library = pya.Layout()
    library.read(path)
    cell_names.update(cell.name for cell in library.each_cell())

scratch = tempfile.mkdtemp(prefix="gds_", dir=os.path.dirname(out))
for path in words("blocks"):
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell().name
    for cell in list(block.each_cell()):
        if cell.name == block_top or allowed.match(cell.name):
            continue
        if cell.name in cell_names:
            cell.clear()
        else:
            cell.name = block_top + "_" + cell.name
    copy = os.path.join(scratch, block_top + ".gds")
    block.write(copy)
    layout.read(copy)
    os.remove(copy)
os.rmdir(scratch)

# Cells
for path in words("cells"):
    layout.read(path)

# Only the design's own tree is written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print("no layout, allowed: " + cell.name)
        else:
            print("no layout: " + cell.name)
            errors += 1

result.write(out)
print("wrote " + out)
sys.exit(1 if errors else 0)
