import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path = os.environ["PICTURE_DEF"]
lefs = os.environ["PICTURE_LEFS"].split()
out_path = os.environ["PICTURE_OUT"]
width = int(os.environ["PICTURE_WIDTH"])
reach = float(os.environ.get("PICTURE_REACH", "20"))

for path in [def_path] + lefs:
    if not os.path.isfile(path):
        print("picture: %s is missing" % path)
        sys.exit(1)

# cell sizes and classes from the LEFs
sizes = {}
blocks = set()
for path in lefs:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
um = 1000


def layer(datatype):
    return layout.layer(db.LayerInfo(1000, datatype))


die_layer, block_layer, cell_layer, spare_layer, reach_layer = (layer(n) for n in range(1, 6))
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
groups = {}
counts = {"cells": 0, "blocks": 0, "spares": 0}
inside = False
with open(def_path) as handle:
    for line in handle:
        if line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            top.shapes(die_layer).insert(db.Box(*numbers[:4]))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = placed.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                print("picture: no LEF size for %s (%s)" % (master, name))
                sys.exit(1)
            w, h = (round(v * um) for v in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            box = db.Box(int(x), int(y), int(x) + w, int(y) + h)
            if master in blocks:
                top.shapes(block_layer).insert(box)
                counts["blocks"] += 1
            elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            elif name.startswith("spare_"):
                group = name.rsplit("_", 1)[0]
                groups[group] = groups.get(group, db.Box()) + box
                counts["spares"] += 1
            else:
                top.shapes(cell_layer).insert(box)
                counts["cells"] += 1
print("picture: %(cells)d logic cells, %(blocks)d blocks, %(spares)d spare cells" % counts, "in %d groups" % len(groups))
if not groups or counts["cells"] == 0:
    sys.exit(1)

# each group enlarged to be seen, and the outline of its reach
mark = round(1.5 * um)
radius = round(reach * um)
for box in groups.values():
    top.shapes(spare_layer).insert(box.enlarged(mark, mark))
    centre = box.center()
    diamond = db.Polygon([db.Point(centre.x - radius, centre.y), db.Point(centre.x, centre.y + radius),
                          db.Point(centre.x + radius, centre.y), db.Point(centre.x, centre.y - radius)])
    outline = db.Region(diamond) - db.Region(diamond).sized(-round(0.25 * um))
    top.shapes(reach_layer).insert(outline)

view = lay.LayoutView()
view.set_config("background-color", "#0e1116")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(target, fill, frame=None, line=0, dither=0):
    info = layout.get_info(target)
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)


show(die_layer, "#16212d", "#8da2b8", 2)
show(block_layer, "#2a4d3a", "#c4f5d6", 1)
show(cell_layer, "#3d78a8")
show(reach_layer, "#f2d14b")
show(spare_layer, "#ff3b3b", "#ffffff", 1)

die = top.bbox()
view_box = die.enlarged(2 * um, 2 * um)
height = round(view_box.height() * width / view_box.width())
view.save_image_with_options(out_path, width, height, 0, 2, 0, view_box.to_dtype(layout.dbu), False)
print("picture: wrote %s, %d x %d" % (out_path, width, height))
