import os
import sys

import pya

# klayout -zz -r flow/gds_merge.py -rd tech=LYT -rd lefs="..." -rd def=DEF -rd gds="..." -rd empty=REGEX -rd out=GDS
lefs = [os.path.abspath(path) for path in lefs.split()]
sources = [os.path.abspath(path) for path in gds.split()]

# the platform's layer map and LEF/DEF options, with every LEF named by its full path, since the technology
# file would look for them beside the DEF and the vias would then go missing with a warning only
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# cell layouts: each file overwrites the abstracts of the cells it holds; a partition's GDS comes first,
# so that the cells it shares with the library take the library's copy last
drawn = set()
for path in sources:
    names = pya.Layout()
    names.read(path)
    drawn.update(cell.name for cell in names.each_cell())
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, merge)

# cells left without a layout: those named as allowed stay empty, any other stops the merge
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in drawn:
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if empty and __import__("re").fullmatch(empty, cell.name):
            cell.ghost_cell = False
            print(f"empty by design: {cell.name}")
        else:
            missing.append(cell.name)
if missing:
    print(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"wrote {out}: top {top.name}, {layout.cells()} cells")
