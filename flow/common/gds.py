import fnmatch
import os
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
environment = os.environ

technology = db.Technology()
technology.load(environment["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
config = options.lefdef_config
# The reader looks for a relative LEF path from the DEF's folder.
lef_files = [environment["TECH_LEF"], *environment["SC_LEF"].split(), *environment["ADDITIONAL_LEFS"].split()]
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False

# Cells come from the kit's GDS and the blocks' layouts, read into one library. A block's copy of a kit cell is
# skipped, so that every cell is defined once. A macro with no layout stays an empty cell, and only the names
# allowed may.
library = db.Layout()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in environment["GDS_FILES"].split():
    library.read(path, merge)
config.macro_layouts = [library]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(environment["DESIGN_NAME"])

allowed = environment.get("GDS_ALLOW_EMPTY", "").split()
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst() if layout.cell(instance.cell_index).is_empty()})
refused = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed)]
if refused:
    sys.exit(f"gds: no layout for {', '.join(refused)}")
for name in empty:
    print(f"gds: {name} has no layout and stays an empty cell")

unused = [cell.cell_index() for cell in layout.each_cell() if cell.parent_cells() == 0 and cell.cell_index() != top.cell_index()]
for index in unused:
    layout.delete_cell_rec(index)

layout.write(output)
print(f"gds: {top.name} with {top.child_instances()} instances written to {output}")
