import os
import re

import pya

# fill classes: cells by unit, or bins by tenths of density
units = [
    ("other", "#c7c7c7", "buffers, other"),
    ("stream", "#1f77b4", "stream ports"),
    ("config", "#17becf", "configuration"),
    ("xbar", "#d62728", "crossbar"),
    ("bank", "#ff7f0e", "bank channels"),
    ("bufmgr", "#2ca02c", "buffer manager"),
    ("ring_h2b", "#9467bd", "ring h2b"),
    ("ring_b2h", "#e377c2", "ring b2h"),
    ("axi", "#8c564b", "AXI master"),
    ("pass", "#bcbd22", "pass-through"),
]
ramp = ["#ffffcc", "#ffeda0", "#fed976", "#feb24c", "#fd8d3c", "#fc4e2a", "#e31a1c", "#bd0026", "#800026", "#4a0016"]
densities = [(str(step), color, f"{10 * step}-{10 * step + 10}%") for step, color in enumerate(ramp)]
changes = [
    ("placed", "#d9d9d9", "release 1.0"),
    ("spare", "#1f77b4", "spare cells"),
    ("repair", "#ff7f0e", "repair buffers"),
    ("eco", "#d62728", "changed logic"),
]
spares = [
    ("placed", "#d9d9d9", "release 1.1"),
    ("spare", "#1f77b4", "spare cells left"),
    ("used", "#d62728", "spare cells used"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("image")


def um(value):
    return int(round(float(value) / layout.dbu))


die = None
macros = []
regions = []
fills = {}
with open(shapes) as handle:
    for line in handle:
        kind, name, *coordinates = line.split()
        shape = pya.Box(*[um(value) for value in coordinates])
        if kind == "die":
            die = shape
        elif kind == "macro":
            macros.append((name, shape))
        elif kind == "region":
            regions.append(shape)
        else:
            fills.setdefault(name, []).append(shape)

gates = units + [("gate", "#000000", "clock gates")]
classes = {"units": units, "gates": gates, "density": densities, "eco": changes, "metal": spares}[style]
if style in ("units", "gates", "eco", "metal"):
    macro_fill, macro_frame, label_color = "#5a5a5a", "#303030", "#ffffff"
else:
    macro_fill, macro_frame, label_color = "#e6e6e6", "#000000", "#000000"

# one layer a class, drawn in list order, so the neutral cells lie under the units
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
layers = {}


def add_layer(name, fill, frame, width=1):
    number = len(layers) + 1
    layers[name] = layout.layer(number, 0)
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(fill.lstrip("#"), 16) if fill else 0
    node.frame_color = int(frame.lstrip("#"), 16)
    node.text_color = node.frame_color
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


for name, color, text in classes:
    add_layer(name, color, color)
add_layer("macro", macro_fill, macro_frame)
add_layer("region", None, "#000000", 2)
add_layer("die", None, "#000000")
add_layer("label", None, label_color)
add_layer("legend", None, "#000000")

for name, boxes in fills.items():
    for shape in boxes:
        top.shapes(layers[name]).insert(shape)
for name, shape in macros:
    top.shapes(layers["macro"]).insert(shape)
for shape in regions:
    top.shapes(layers["region"]).insert(shape)
top.shapes(layers["die"]).insert(die)


# short macro labels, turned along the tall macros
def label(name):
    bank = re.match(r"g_bank\W+(\d+)", name)
    if bank:
        return "bank " + bank.group(1), pya.Trans.R90, 7
    if re.search(r"table_(lo|hi)", name):
        return "table", pya.Trans.R90, 7
    ring = re.search(r"ring_(h2b|b2h)", name)
    if ring:
        return ring.group(1), pya.Trans.R0, 5
    return "", pya.Trans.R0, 7


def add_text(layer, string, trans, size, centred):
    text = pya.Text(string, trans, um(size), -1)
    if centred:
        text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layers[layer]).insert(text)


for name, shape in macros:
    string, rotation, size = label(name)
    centre = shape.center()
    add_text("label", string, pya.Trans(rotation, centre.x, centre.y), size, True)

# legend in rows under the die
entries = [(name, text) for name, color, text in classes] + [("macro", "SRAM"), ("region", "stage region")]
columns = 4
column_width = die.width() // columns
swatch = um(7)
row_height = um(11)
legend_top = die.bottom - um(6)
for index, (name, text) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = legend_top - (index // columns) * row_height
    top.shapes(layers[name]).insert(pya.Box(x, y - swatch, x + swatch, y))
    add_text("legend", text, pya.Trans(x + swatch + um(3), y - swatch // 2), 5.5, False)

view.max_hier()
area = top.bbox().enlarged(um(4), um(4))
width = int(width)
height = int(round(width * area.height() / area.width()))
view.save_image_with_options(os.path.abspath(out), width, height, 0, 2, 0, pya.DBox.from_ibox(area) * layout.dbu, False)
print(f"draw_image: {out}, {width} x {height}")
