# klayout -zz -r flow/layout_pictures.py -rd stage=DIR -rd layout_png=PNG -rd congestion_png=PNG
import csv
import pya

shapes = {"die": [], "macro": []}
with open(stage + "/outline.txt") as text:
    for line in text:
        words = line.split()
        if words[0] == "die":
            values = [int(value) for value in words[1:]]
            shapes["die"] = [pya.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
        elif words[0] == "macro":
            shapes["macro"].append((words[1], [int(value) for value in words[2:6]]))
        elif words[0] == "gcell":
            step_x, step_y = int(words[1]), int(words[2])

# colour steps from white through yellow to red
steps = ["#ffffff", "#fff3c4", "#ffd966", "#f6a04d", "#e8612c", "#b2182b"]


def draw(png, tiles, bounds, legend):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("view")
    layers = [layout.layer(10 + index, 0) for index in range(len(steps))]
    for (x, y), value in tiles.items():
        index = min(len(steps) - 1, int(value * (len(steps) - 1) / bounds + 0.5)) if value > 0 else 0
        if index:
            top.shapes(layers[index]).insert(pya.Box(x, y, x + step_x, y + step_y))
    macro_layer = layout.layer(2, 0)
    label_layer = layout.layer(3, 0)
    for name, (x0, y0, x1, y1) in shapes["macro"]:
        top.shapes(macro_layer).insert(pya.Box(x0, y0, x1, y1))
        text = pya.Text(name, pya.Trans(pya.Point((x0 + x1) // 2, (y0 + y1) // 2)))
        text.halign = 1
        text.valign = 1
        top.shapes(label_layer).insert(text)
    die_layer = layout.layer(1, 0)
    top.shapes(die_layer).insert(pya.Path(shapes["die"] + shapes["die"][:1], 4000))

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "60")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    colours = {die_layer: "#000000", macro_layer: "#6d8fb3", label_layer: "#000000"}
    colours.update({layer: colour for layer, colour in zip(layers, steps)})
    for layer, colour in colours.items():
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(layer).layer
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16) if layer not in (macro_layer,) else 0x3c5a7a
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().bbox()
    view.save_image(png, 800, int(800 * box.height() / box.width()))
    print(png, legend)


# placement density: cell area over gcell area
density = {}
congestion = {}
with open(stage + "/cells.csv") as table:
    for row in csv.DictReader(table):
        density[(int(row["x"]), int(row["y"]))] = float(row["area"]) / (step_x * step_y * 1e-6)
# Metal2 and Metal3 guides include the pin-access patches of every cell, so they count each net
# again at every pin; the map shows the upper layers, which carry the through-routes
with open(stage + "/usage.csv") as table:
    for row in csv.DictReader(table):
        if row["layer"] not in ("Metal4", "Metal5"):
            continue
        key = (int(row["x"]), int(row["y"]))
        tracks = float(row["tracks"])
        if tracks > 0:
            congestion[key] = max(congestion.get(key, 0.0), float(row["nets"]) / tracks)

draw(layout_png, density, 1.0, "cell density 0 to 100%")
draw(congestion_png, congestion, 1.0, "Metal4 and Metal5 use, 0 to 100% of adjusted tracks")
