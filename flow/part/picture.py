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
part = layout.top_cell()
regfile = layout.cell("fakeregfile_64x64")
if part is None or part.name != "dmp_part" or regfile is None:
    print("picture: %s holds no dmp_part over fakeregfile_64x64" % gds_path)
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

# logic cells, without fill, decap and tap cells
standard = re.compile(r"_ASAP7_75t_[A-Z]+$")
physical = ("FILLER", "DECAP", "TAPCELL")
boundary = layout.find_layer(100, 0)
cell_layer = layer(3)
cell_count = 0
for inst in part.each_inst():
    name = inst.cell.name
    if standard.search(name) and not name.startswith(physical):
        part.shapes(cell_layer).insert(inst.bbox(boundary) if boundary is not None else inst.bbox())
        cell_count += 1

# banks by the instance names that the GDS keeps
banks = {}
for inst in part.each_inst():
    if inst.cell_index == regfile.cell_index():
        bank = re.search(r"g_bank\[(\d+)\]", str(inst.property(1)))
        if bank:
            banks[int(bank.group(1))] = banks.get(int(bank.group(1)), db.Box()) + inst.bbox(regfile_layer)
print("picture: %d logic cells, banks %s" % (cell_count, sorted(banks)))
if cell_count == 0 or sorted(banks) != [0, 1, 2, 3]:
    sys.exit(1)

die_layer = layer(2)
die = part.bbox()
part.shapes(die_layer).insert(die)

# pins as stubs outside the die, since the real shapes are 0.24 um deep
pin_layers = {"input": layer(6), "output": layer(7), "control": layer(8)}
pin_count = dict.fromkeys(pin_layers, 0)
pin_span = {}
stub = round(2.5 * um)
for metal in (40, 50):
    pin = layout.find_layer(metal, 251)
    label = layout.find_layer(metal, 2)
    if pin is None or label is None:
        continue
    names = {(text.text.x, text.text.y): text.text.string for text in part.shapes(label).each() if text.is_text()}
    for shape in part.shapes(pin).each():
        box = shape.bbox()
        name = names.get((box.center().x, box.center().y), "")
        if box.bottom <= die.bottom:
            kind = "input" if name.startswith("cr_") else "control" if name in ("clk", "rst_n") else "output"
            marker = db.Box(box.left, die.bottom - stub, box.right, die.bottom)
            pin_span[kind] = pin_span.get(kind, db.Box()) + box
        elif box.left <= die.left:
            kind = "control"
            marker = db.Box(die.left - stub, box.bottom, die.left, box.top)
        elif box.right >= die.right:
            kind = "control"
            marker = db.Box(die.right, box.bottom, die.right + stub, box.top)
        else:
            continue
        part.shapes(pin_layers[kind]).insert(marker)
        pin_count[kind] += 1
print("picture: %(input)d input, %(output)d output and %(control)d control pins" % pin_count)
if pin_count["input"] == 0 or pin_count["output"] == 0:
    sys.exit(1)

# labels
font = db.TextGenerator.default_generator()


def label(target, text, center, height, angle=0):
    region = font.text(text, layout.dbu, height / font.dheight())
    region.transform(db.ICplxTrans(1, angle, False, 0, 0))
    box = region.bbox()
    part.shapes(target).insert(region.moved(center.x - box.center().x, center.y - box.center().y))


bank_text = layer(9)
for bank, box in banks.items():
    label(bank_text, "bank %d" % bank, db.Point(box.center().x, box.bottom + box.height() // 4), 4.5, 90)
pin_text = layer(10)
label(pin_text, "in", db.Point(pin_span["input"].center().x, die.bottom - stub - round(3.5 * um)), 3.5)
label(pin_text, "out", db.Point(pin_span["output"].center().x, die.bottom - stub - round(3.5 * um)), 3.5)

view = lay.LayoutView()
view.set_config("background-color", "#0e1116")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(target, fill, frame=None, line=0):
    info = layout.get_info(target)
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = 0
    node.width = line
    view.insert_layer(view.end_layers(), node)


show(die_layer, "#16212d", "#8da2b8", 2)
show(cell_layer, "#3d78a8")
show(regfile_layer, "#2fae6a", "#c4f5d6", 2)
show(pin_layers["input"], "#55d6ff")
show(pin_layers["output"], "#ff5d8f")
show(pin_layers["control"], "#f2d14b")
show(bank_text, "#0e1116")
show(pin_text, "#e6e6e6")

view_box = db.Box(die.left - 7 * um, die.bottom - 12 * um, die.right + 7 * um, die.top + 5 * um)
height = round(view_box.height() * width / view_box.width())
view.save_image_with_options(out_path, width, height, 0, 2, 0, view_box.to_dtype(layout.dbu), False)
print("picture: wrote %s, %d x %d" % (out_path, width, height))
