# klayout -zz -r flow/unit_picture.py -rd units=UNITS_TXT -rd png=PNG
# Colours each standard cell by the top-level unit that flow/units.py gives it (grey: none). The unit counts go to standard output.
import collections
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units as unit_table  # noqa: E402

cells, macros, nets, corners = unit_table.read(units)
die = [pya.Point(corners[i], corners[i + 1]) for i in range(0, len(corners), 2)]
unit = unit_table.label(cells, nets)

palette = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#9a6324",
           "#469990", "#800000", "#808000", "#000075", "#bfef45", "#fabed4"]
counts = collections.Counter(u for u in unit.values())
order = [u for u, _ in counts.most_common() if u is not None]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layer_of = {u: layout.layer(10 + i, 0) for i, u in enumerate(order)}
grey = layout.layer(9, 0)
for name, (x0, y0, x1, y1) in cells.items():
    top.shapes(layer_of.get(unit[name], grey)).insert(pya.Box(x0, y0, x1, y1))
macro_layer = layout.layer(2, 0)
label_layer = layout.layer(3, 0)
for name, (x0, y0, x1, y1) in macros:
    top.shapes(macro_layer).insert(pya.Box(x0, y0, x1, y1))
die_layer = layout.layer(1, 0)
top.shapes(die_layer).insert(pya.Path(die + die[:1], 4000))
# legend to the right of the die
right = max(p.x for p in die) + 60000
height = max(p.y for p in die)
for i, u in enumerate(order):
    y = height - i * 110000
    top.shapes(layer_of[u]).insert(pya.Box(right, y - 60000, right + 60000, y))
    text = pya.Text("%s (%d)" % (u, counts[u]), pya.Trans(pya.Point(right + 80000, y - 30000)))
    text.valign = 1
    top.shapes(label_layer).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "40")
index = view.show_layout(layout, False)
view.active_cellview().cell = top


def style(layer, colour, dither):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % layer
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)


style(1, "#000000", 1)
style(2, "#404040", 2)
style(9, "#c0c0c0", 0)
for i, u in enumerate(order):
    style(10 + i, palette[i % len(palette)], 0)
label = pya.LayerPropertiesNode()
label.source = "3/0@1"
label.frame_color = 0
view.insert_layer(view.end_layers(), label)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1500, 900)
for u in order:
    print("unit %-24s %6d cells" % (u, counts[u]))
print("unnamed, no named neighbour %d cells" % counts[None])
