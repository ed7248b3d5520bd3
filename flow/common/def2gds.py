import sys

import pya

# LEF paths in the technology file count from the DEF's folder, so every LEF is given in full here.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"def2gds: no cell {top} in the DEF")
    sys.exit(1)

# Cells drawn from LEF are emptied and filled again from the GDS files. Each file overwrites what
# an earlier one gave, so cells shared by the kit and a block's GDS are not drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in gds.split():
    layout.read(name, stream_options)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(top_cell)

errors = 0
boxes = black_boxes.split()
for cell in final.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and cell.name not in boxes:
        print(f"def2gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"def2gds: cell {cell.name} is not placed")
        errors += 1
for name in boxes:
    if final.cell(name) is not None:
        print(f"def2gds: {name} is a black box")
if errors:
    sys.exit(1)

final.write(out)
print(f"def2gds: {out} written, {final.cells()} cells")
