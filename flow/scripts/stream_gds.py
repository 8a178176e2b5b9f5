import sys

import pya

# KLayout -rd variables: design, technology, lefs, def_file, gds_files, out_file, allow_empty.
kit = pya.Technology()
kit.load(technology)
options = kit.load_layout_options
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELLS FROM THE KIT
# The DEF reader draws each cell from its LEF abstract. Those cells are emptied and filled again from the kit's
# GDS; the via cells that the DEF itself defines are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# CHECKS
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in allow_empty.split():
        print(f"ERROR: {cell.name} has no layout in the kit's GDS")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

# The GDS header carries the time of writing unless it is left out, and then two builds of one database
# differ in their bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"wrote {out_file}: {sum(1 for _ in result.each_cell())} cells, top {design}")
