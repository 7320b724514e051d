import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_path = os.environ["PICTURE_GDS"]
macro_lef = os.environ["MACRO_LEF"]
out_path = os.environ["PICTURE_OUT"]
width = int(os.environ["PICTURE_WIDTH"])

for path in (gds_path, macro_lef):
    if not os.path.isfile(path):
        print("picture: %s is missing" % path)
        sys.exit(1)

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
part = layout.cell("dmp_part")
regfile = layout.cell("fakeregfile_64x64")
if top is None or top.name != "dmp_top" or part is None or regfile is None:
    print("picture: %s holds no dmp_top over dmp_part and fakeregfile_64x64" % gds_path)
    sys.exit(1)
um = 1 / layout.dbu


def layer(datatype):
    return layout.layer(db.LayerInfo(1000, datatype))


# the register file ships as an abstract, so its GDS cell is empty: draw
# its outline from the LEF size, and every placed copy follows
regfile_layer = layer(5)
with open(macro_lef) as handle:
    size = re.search(r"MACRO fakeregfile_64x64\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
if size is None:
    print("picture: no size for fakeregfile_64x64 in %s" % macro_lef)
    sys.exit(1)
regfile.shapes(regfile_layer).insert(db.Box(0, 0, round(float(size.group(1)) * um), round(float(size.group(2)) * um)))

# logic cells of each level, without fill, decap and tap cells
standard = re.compile(r"_ASAP7_75t_[A-Z]+$")
physical = ("FILLER", "DECAP", "TAPCELL")
boundary = layout.find_layer(100, 0)


def cell_boxes(cell, target):
    count = 0
    for inst in cell.each_inst():
        name = inst.cell.name
        if standard.search(name) and not name.startswith(physical):
            cell.shapes(target).insert(inst.bbox(boundary) if boundary is not None else inst.bbox())
            count += 1
    return count


part_layer = layer(2)
part_cells = layer(3)
top_cells = layer(4)
part.shapes(part_layer).insert(part.bbox())
part_count = cell_boxes(part, part_cells)
top_count = cell_boxes(top, top_cells)
places = sorted((inst.bbox() for inst in top.each_inst() if inst.cell_index == part.cell_index()), key=lambda box: box.left)
print("picture: %d partitions of %d logic cells, %d logic cells at the top" % (len(places), part_count, top_count))
if len(places) != 8 or part_count == 0 or top_count == 0:
    sys.exit(1)

die_layer = layer(0)
spine_layer = layer(1)
die = top.bbox()
spine = db.Box(die.left, die.bottom, die.right, min(box.bottom for box in places))
top.shapes(die_layer).insert(die)
top.shapes(spine_layer).insert(spine)

# pins as stubs outside the die, since the real shapes are 0.24 um deep
pin_layers = {"input": layer(6), "output": layer(7), "control": layer(8)}
pin_count = dict.fromkeys(pin_layers, 0)
stub = round(4 * um)
for metal in (40, 50, 60):
    pin = layout.find_layer(metal, 251)
    label = layout.find_layer(metal, 2)
    if pin is None or label is None:
        continue
    names = {(text.text.x, text.text.y): text.text.string for text in top.shapes(label).each() if text.is_text()}
    for shape in top.shapes(pin).each():
        box = shape.bbox()
        name = names.get((box.center().x, box.center().y), "")
        if box.bottom <= die.bottom and name.startswith(("cr_", "dec_")):
            kind = "input" if name.startswith("cr_") else "output"
            marker = db.Box(box.left, die.bottom - stub, box.right, die.bottom)
        elif box.left <= die.left:
            kind = "control"
            marker = db.Box(die.left - stub, box.bottom, die.left, box.top)
        else:
            continue
        top.shapes(pin_layers[kind]).insert(marker)
        pin_count[kind] += 1
print("picture: %(input)d input, %(output)d output and %(control)d west pins" % pin_count)
if pin_count["input"] + pin_count["output"] == 0:
    sys.exit(1)

# labels
text_layer = layer(9)
font = db.TextGenerator.default_generator()


def label(text, x, y, height, align="center"):
    region = font.text(text, layout.dbu, height / font.dheight())
    box = region.bbox()
    left = {"center": x * um - box.width() / 2, "left": x * um}[align]
    top.shapes(text_layer).insert(region.moved(round(left - box.left), round(y * um - box.center().y)))


for number, box in enumerate(places):
    label("%d" % number, box.center().x / um, die.top / um + 7, 7)
label("spine", die.right / um + 5, spine.center().y / um, 6, "left")
label("pins", die.right / um + 5, die.bottom / um - 3, 6, "left")

view = lay.LayoutView()
view.set_config("background-color", "#0e1116")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(target, fill, frame=None, line=0, hollow=False):
    info = layout.get_info(target)
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = line
    view.insert_layer(view.end_layers(), node)


show(die_layer, "#0e1116", "#6b7785", 1, True)
show(spine_layer, "#2a2214")
show(part_layer, "#16212d", "#8da2b8", 2)
show(part_cells, "#3d78a8")
show(top_cells, "#e39a32")
show(regfile_layer, "#2fae6a", "#c4f5d6", 2)
show(pin_layers["input"], "#55d6ff")
show(pin_layers["output"], "#ff5d8f")
show(pin_layers["control"], "#f2d14b")
show(text_layer, "#e6e6e6")

view_box = db.Box(die.left - 10 * um, die.bottom - 10 * um, die.right + 40 * um, die.top + 14 * um)
height = round(view_box.height() * width / view_box.width())
view.save_image_with_options(out_path, width, height, 0, 2, 0, view_box.to_dtype(layout.dbu), False)
print("picture: wrote %s, %d x %d" % (out_path, width, height))
