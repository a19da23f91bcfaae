import re
import sys

import klayout.db as db

# Variables given with -rd: def_file, gds_file, technology_file, lef_files,
# cell_gds_files and empty_cells (a pattern of cells that have no layout).

# ROUTED DEF
# The DEF is read with the flow's layer map and the kit's LEF views, whose
# cells are left empty here and filled from the kit's GDS below.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# A file only fills cells that are still empty. A partition's GDS brings the
# kit cells again, which would otherwise be drawn twice.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in cell_gds_files.split():
    layout.read(path, cell_options)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Cells that are still empty must be those that the kit ships without a layout.
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if not re.fullmatch(empty_cells, cell.name):
            missing.append(cell.name)
        cell.ghost_cell = False
if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)))

# PIN SHAPES
# Pins are also drawn as metal (datatype 0), so that wires of the level above
# that end on a pin land on drawn metal.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# WRITE
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"{gds_file}: top cell {top.name}, {layout.cells()} cells")
