import re

import pya


# KLayout ends a script that calls sys.exit with status 0, so faults are raised.
class MergeError(RuntimeError):
    pass


technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# Cells come from their GDS, never from the LEF abstract.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

for library in gds.split():
    layout.read(library)

# Library cells that the block does not use come in as top cells of their own.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0]
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    raise MergeError("no layout for cells: " + " ".join(sorted(missing)[:20]))
if empty:
    print("cells left empty: " + " ".join(sorted(empty)))

top_cells = [cell.name for cell in layout.top_cells()]
if len(top_cells) != 1:
    raise MergeError("more than one top cell after the merge: " + " ".join(top_cells[:20]))
layout.write(out)
print("wrote %s with top cell %s" % (out, top.name))
