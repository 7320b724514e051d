import os
import sys

import pya

# variables from the command line (-rd name=value)
def_path = globals()["def"]
out_path = globals()["out"]
lef_paths = globals()["lefs"].split()
gds_paths = globals()["gds"].split()
tech_path = globals()["tech"]

for path in [def_path, tech_path] + lef_paths + gds_paths:
    if not os.path.isfile(path):
        print("merge_gds: %s is missing" % path)
        sys.exit(1)

# the kit's layer map and reader settings, with this design's LEF files; the
# cells and partitions get their drawings from their GDS below
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top is None or top.name != "dmp_top":
    print("merge_gds: the DEF gives no single top cell dmp_top")
    sys.exit(1)

drawings = pya.LoadLayoutOptions()
drawings.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_paths:
    layout.read(path, drawings)

# every cell that the layout places must have a drawing now, but for the
# kit's register file, which ships as an abstract with no drawing
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and not cell.name.startswith("fakeregfile_"):
        empty.append(cell.name)
if empty:
    print("merge_gds: %d cells without a drawing, such as %s" % (len(empty), " ".join(sorted(empty)[:6])))
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != ["dmp_top"]:
    for cell in layout.top_cells():
        if cell.name != "dmp_top":
            cell.prune_cell()
layout.write(out_path)
print("merge_gds: wrote %s, %d cells under dmp_top" % (out_path, len(top.called_cells())))
