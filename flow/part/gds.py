import os
import sys

import klayout.db as db

design_def = os.environ["GDS_DEF"]
output = os.environ["GDS_OUT"]
cell_gds = os.environ["CELL_GDS"].split()
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [os.environ["MACRO_LEF"]]

# the platform's layer map, with the LEF files named in full, since the
# technology file would look for them beside the DEF
technology = db.Technology()
technology.load(os.environ["GDS_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# standard cells: the LEF views give way to the kit's drawn cells
library_cells = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

used = {layout.cell(index).name: index for index in top.called_cells()}
for name, index in used.items():
    if name in library_cells:
        layout.cell(index).clear()
for path in cell_gds:
    layout.read(path)

# the register file has no drawn view and stays as its LEF abstract (pins
# and outline); every other cell of a LEF must come from the kit's GDS
macros = set()
for path in lefs:
    with open(path) as handle:
        macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))
abstract = {"fakeregfile_64x64"}
undrawn = sorted(name for name in used if name in macros and name not in library_cells and name not in abstract)
if undrawn:
    print("gds: no drawn view for %s" % " ".join(undrawn[:8]))
    sys.exit(1)

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(output, save)
print("gds: %s with %d cells below %s, %d of them drawn by the kit" % (
    output, len(used), top.name, len([name for name in used if name in library_cells])))
