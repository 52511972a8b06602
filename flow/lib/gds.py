# ============================================================================
# gds.py : final GDS from the routed DEF and the cell layouts
# ============================================================================
# Run by KLayout with -rd for def, out, top, tech (the platform's .lyt),
# lefs and cells (space-separated lists).

import re

import klayout.db as db

lefs = lefs.split()
cells = cells.split()

# ---------------------------------------------------------------- read the DEF
# The platform's .lyt names its technology LEF relative to the DEF's folder,
# so the LEF files are given in full here, or the vias would be lost.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)

# ---------------------------------------------------------------- cell layouts
# The abstracts that the LEF gave each cell are replaced by the kit's
# layouts. Cells without a layout (the SRAMs) stay empty, so that sign-off
# takes them as black boxes. Vias are kept.
library = db.Layout()
for path in cells:
    library.read(path)
drawn = {cell.name for cell in library.each_cell()}

masters = set()
inside = False
for line in open(globals()["def"]):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and (found := re.match(r"\s*-\s+\S+\s+(\S+)", line)):
        masters.add(found.group(1))

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and (cell.name in drawn or cell.name in masters):
        cell.clear()

for path in cells:
    layout.read(path)

# ---------------------------------------------------------------- pins
# The map draws metal on datatype 0 and pins on datatype 251. Each pin shape
# is copied to the metal layer, so that the wires of the level above meet
# metal at the block's edge.
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != 251:
        continue
    pins = top_cell.shapes(layout.layer(info.layer, 251))
    metal = top_cell.shapes(layout.layer(info.layer, 0))
    for shape in pins.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            metal.insert(shape)

# ---------------------------------------------------------------- write
# Only the top cell and what it places go into the file.
out_layout = db.Layout()
out_layout.dbu = layout.dbu
out_top = out_layout.create_cell(top)
out_top.copy_tree(top_cell)
out_layout.write(out)

missing = sorted(name for name in masters if not out_layout.has_cell(name) or out_layout.cell(name).is_empty())
print("gds: %d cells without a layout: %s" % (len(missing), " ".join(missing)))
