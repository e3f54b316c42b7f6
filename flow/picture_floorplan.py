# ----------------------------------------------------------------------------
# picture_floorplan.py  Floorplan picture: macros, logic and pins
# ----------------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(text):
    print(f"picture_floorplan: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Placed layout
# ----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.produce_cell_outlines = False

placed = db.Layout()
placed.read(def_file, options)
top_cell = placed.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")
dbu = placed.dbu

# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------

picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top)
layers = {name: picture.layer(number, 0) for number, name in enumerate(["die", "logic", "macro", "pin"])}

die = top_cell.bbox()
canvas.shapes(layers["die"]).insert(die)

# The reader keeps no outline of a cell without drawn layers, so each
# instance's box comes from its LEF size.
sizes = {}
for lef in lefs.split():
    with open(lef) as source:
        text = source.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
        sizes[name] = db.Box(0, 0, round(float(width) / dbu), round(float(height) / dbu))
if not sizes:
    fail("no cell size found in the LEF files")

macro_count = 0
cell_boxes = db.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    box = sizes[name].transformed(instance.trans)
    if name.startswith("fakeram"):
        canvas.shapes(layers["macro"]).insert(box)
        macro_count += 1
    elif not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        cell_boxes.insert(box)
if macro_count == 0:
    fail("no macro found")

# Cells merge into the logic band, a little widened so that the gaps of
# single sites do not show as stripes.
grow = int(0.5 / dbu)
canvas.shapes(layers["logic"]).insert(cell_boxes.sized(grow).merged().sized(-grow))

# Signal pins are a tenth of a micron: each is drawn as a square a few
# microns wide, set inside the die edge it lies on. The supply pins on the
# top layers are left out.
pin_size = int(float(pin_um) / dbu)
pin_count = 0
for info in placed.layer_infos():
    if not info.name.endswith(".PIN") or info.name in ("M8.PIN", "M9.PIN"):
        continue
    for shape in top_cell.shapes(placed.layer(info)).each():
        if not shape.is_box() and not shape.is_polygon():
            continue
        center = shape.bbox().center()
        x = min(max(center.x, die.left + pin_size // 2), die.right - pin_size // 2)
        y = min(max(center.y, die.bottom + pin_size // 2), die.top - pin_size // 2)
        canvas.shapes(layers["pin"]).insert(db.Box(x - pin_size // 2, y - pin_size // 2,
                                                   x + pin_size // 2, y + pin_size // 2))
        pin_count += 1
if pin_count == 0:
    fail("no pin shape found")

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
colours = {"die": ("#000000", "#ffffff", 1), "logic": ("#7f9fbf", "#a8c4e0", 0),
           "macro": ("#7a2020", "#c06060", 0), "pin": ("#e08000", "#f0a020", 0)}
for name in ["die", "logic", "macro", "pin"]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[name]}/0@1"
    properties.source_layer_index = layers[name]
    properties.frame_color = int(colours[name][0][1:], 16)
    properties.fill_color = int(colours[name][1][1:], 16)
    properties.dither_pattern = colours[name][2]
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = die.width() * 0.01
view.zoom_box(db.DBox(die.left * dbu - margin * dbu, die.bottom * dbu - margin * dbu,
                      die.right * dbu + margin * dbu, die.top * dbu + margin * dbu))
width = int(picture_width)
height = int(width * (die.height() + 2 * margin) / (die.width() + 2 * margin))
view.save_image(picture_file, width, height)
print(f"picture_floorplan: {macro_count} macros, {pin_count} pins, {width} x {height} pixels")
