import re
import sys

import klayout.db as db
import klayout.lay as lay

geometry_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# READ
records = {}
with open(geometry_path) as geometry:
    for line in geometry:
        fields = line.split()
        if fields:
            records.setdefault(fields[0], []).append(fields[1:])

level, design = records["level"][0]
bin_size = float(records["bin"][0][0])
die_values = [float(value) for value in records["die"][0]]
die = db.DPolygon([db.DPoint(x, y) for x, y in zip(die_values[0::2], die_values[1::2])])
die_box = die.bbox()

# SCALE
# Sizes below are in pixels of the finished picture. The labels use the viewer's
# bitmap font at twice its size, about 15 pixels a character and 20 high.
margin = 10
legend_height = 66
scale = die_box.width() / (width - 2 * margin)
char_width = 15 * scale
text_height = 20 * scale

# LAYOUT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)

# Later layers are drawn over earlier ones. Label colours come from the frame, and
# the label layers get no frame width, which would mark each text's origin with a dot.
styles = [
    ("die", 0xf2f2f2, 0x303030),
    ("density_1", 0xe3ecf5, None),
    ("density_2", 0xc3d6ea, None),
    ("density_3", 0x9dbcdc, None),
    ("density_4", 0x7199c6, None),
    ("lane", 0xf3d68c, 0xa07a1c),
    ("sram", 0x33334a, None),
    ("clock", 0xe3170a, None),
    ("buffer", 0x000000, None),
    ("label", 0x000000, None),
    ("label_light", 0xffffff, None),
]
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(styles)}
density_limits = [0.05, 0.3, 0.5, 0.7]


def shapes(name):
    return top.shapes(layers[name])


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)


def text(string, point, halign=db.HAlign.HAlignCenter, layer="label"):
    shape = db.DText(string, db.DTrans(point - db.DPoint()))
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    shapes(layer).insert(shape)


# The first of the texts that fits in the frame, or none.
def label(texts, frame, layer="label"):
    for string in texts:
        if (len(string) + 2) * char_width < frame.width() and text_height < frame.height():
            text(string, frame.center(), layer=layer)
            return


shapes("die").insert(die)

# CELL DENSITY
for x, y, fraction in records.get("density", []):
    shade = sum(1 for limit in density_limits if float(fraction) >= limit)
    if shade:
        shapes("density_%d" % shade).insert(db.DBox(float(x), float(y), float(x) + bin_size, float(y) + bin_size))

# LANES AND SRAMS
for name, orientation, *values in records.get("lane", []):
    frame = box(values)
    shapes("lane").insert(frame)
    label(["%s %s" % (name, orientation), name], frame)

# The hub's wrappers all name their macro u_sram, so the unit above it names the SRAM.
for name, master, *values in records.get("sram", []):
    frame = box(values)
    shapes("sram").insert(frame)
    parts = name.split(".")[0].split("/")
    unit = parts[-2] if parts[-1] == "u_sram" and len(parts) > 1 else parts[-1]
    size = re.search(r"\d+x\d+", master).group(0)
    label(["%s %s" % (unit, size), unit], frame, "label_light")

# CLOCK WIRES
# Each wire is drawn along its centre line, 3 pixels wide, far wider than the metal,
# so that the tree stays visible at this scale.
wire_width = 3 * scale
for net, layer_name, *values in records.get("wire", []):
    wire = box(values)
    if wire.width() >= wire.height():
        start, end = db.DPoint(wire.left, wire.center().y), db.DPoint(wire.right, wire.center().y)
    else:
        start, end = db.DPoint(wire.center().x, wire.bottom), db.DPoint(wire.center().x, wire.top)
    shapes("clock").insert(db.DPath([start, end], wire_width, wire_width / 2, wire_width / 2))

buffer_size = 7 * scale
for name, master, *values in records.get("buffer", []):
    shapes("buffer").insert(db.DBox(buffer_size, buffer_size).moved(box(values).center() - db.DPoint()))

# NOTCH
for polygon in (db.Region(die_box.to_itype(layout.dbu)) - db.Region(die.to_itype(layout.dbu))).each():
    label(["decoder notch"], polygon.bbox().to_dtype(layout.dbu))

# LEGEND
if level == "top":
    items = [("lane", "lane"), ("density", "hub cells"), ("sram", "SRAM"), ("clock", "clock H-tree"), ("buffer", "tree buffer")]
else:
    items = [("density", "cells"), ("sram", "SRAM"), ("clock", "clock root"), ("buffer", "clock buffer")]
swatch = 14 * scale
x = die_box.left
y = die_box.bottom - 32 * scale
for layer, name in items:
    if layer == "density":
        for shade in range(4):
            shapes("density_%d" % (shade + 1)).insert(db.DBox(x, y, x + swatch / 2, y + swatch))
            x += swatch / 2
    else:
        shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
        x += swatch
    x += 0.5 * swatch
    text(name, db.DPoint(x, y + swatch / 2), db.HAlign.HAlignLeft)
    x += len(name) * char_width + 1.5 * swatch

# Second row: the die size and a scale bar of 1 mm, or 0.2 mm on a small die.
y -= 26 * scale
text("%s die %.2f x %.2f mm" % (design, die_box.width() / 1000, die_box.height() / 1000), db.DPoint(die_box.left, y + swatch / 2), db.HAlign.HAlignLeft)
bar = 1000.0 if die_box.width() > 2500 else 200.0
right = die_box.right
shapes("label").insert(db.DBox(right - bar, y + swatch / 2 - 1.5 * scale, right, y + swatch / 2 + 1.5 * scale))
shapes("label").insert(db.DBox(right - bar, y, right - bar + 2 * scale, y + swatch))
shapes("label").insert(db.DBox(right - 2 * scale, y, right, y + swatch))
text("%g mm" % (bar / 1000), db.DPoint(right - bar - char_width / 2, y + swatch / 2), db.HAlign.HAlignRight)

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[name]).layer, index + 1)
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.width = 0 if name.startswith("label") else 1
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Oversampling 2 smooths the edges, and resolution 1/4 doubles the bitmap font.
target = die_box.enlarged(margin * scale, margin * scale) + db.DPoint(die_box.left, die_box.bottom - legend_height * scale)
height = int(round(width * target.height() / target.width()))
view.save_image_with_options(png_path, width, height, 0, 2, 0.25, target, False)
print("picture %s: %d x %d px" % (png_path, width, height))
