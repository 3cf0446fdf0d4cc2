# XOR of the A0 and A1 layouts on the front-end layers and Cont, which must be empty
# klayout -b -r scripts/a1_xor.py -rd a0=A0.gds -rd a1=A1.gds [-rd threads=2]
import os
import re
import sys

import pya

# metal, via and passivation layers, which a metal-only change may alter
BACK_END = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "MIM", "Vmim", "Passiv",
}
# checked even where neither layout has a shape
REQUIRED = [
    "Activ.drawing", "GatPoly.drawing", "NWell.drawing", "PWell.drawing", "nBuLay.drawing",
    "pSD.drawing", "nSD.drawing", "SalBlock.drawing", "ThickGateOx.drawing", "PolyRes.drawing",
    "Cont.drawing",
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def kit_layers():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        fail(f"no layer properties at {path}")
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", open(path).read(), re.S):
        name = re.search(r"<name>([^<]+)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        fail(f"no layers read from {path}")
    return names


def load(path):
    if not os.path.isfile(path):
        fail(f"no layout at {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


a0_path = globals().get("a0", "")
a1_path = globals().get("a1", "")
thread_count = int(globals().get("threads", "2"))
names = kit_layers()
by_name = {name: key for key, name in names.items()}
a0_layout, a0_top = load(a0_path)
a1_layout, a1_top = load(a1_path)
if a0_top.name != a1_top.name:
    fail(f"top cells differ: {a0_top.name} and {a1_top.name}")
if a0_layout.dbu != a1_layout.dbu:
    fail(f"database units differ: {a0_layout.dbu} and {a1_layout.dbu}")

# every layer of either layout that is not back end, and the required ones
layers = {by_name[name] for name in REQUIRED}
for layout in (a0_layout, a1_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        if name.split(".")[0] not in BACK_END:
            layers.add((info.layer, info.datatype))


def shapes(layout, top, key):
    index = layout.find_layer(pya.LayerInfo(*key))
    if index is None:
        return pya.Region()
    return top.begin_shapes_rec(index)


class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# areas are summed over tiles, so a shape across a tile edge counts once
lines = []
differing = 0
for key in sorted(layers):
    name = names.get(key, "(no kit name)")
    processor = pya.TilingProcessor()
    processor.threads = thread_count
    processor.tile_size(400.0, 400.0)
    processor.dbu = a0_layout.dbu
    processor.input("a", shapes(a0_layout, a0_top, key))
    processor.input("b", shapes(a1_layout, a1_top, key))
    sums = {label: Sum() for label in ("area_a", "area_b", "area_x", "count_x")}
    for label, receiver in sums.items():
        processor.output(label, receiver)
    processor.queue("var x = (a ^ b) & _tile; "
                    "_output(area_a, (a & _tile).area); _output(area_b, (b & _tile).area); "
                    "_output(area_x, x.area); _output(count_x, x.count)")
    try:
        processor.execute(f"xor {key[0]}/{key[1]}")
    except RuntimeError as error:
        fail(f"layer {key[0]}/{key[1]}: {error}")
    unit = a0_layout.dbu * a0_layout.dbu
    count = sums["count_x"].total
    if count:
        differing += 1
    lines.append(f"{key[0]:>4}/{key[1]:<3} {name:<22} {sums['area_a'].total * unit:>14.3f} "
                 f"{sums['area_b'].total * unit:>14.3f} {sums['area_x'].total * unit:>10.3f} {count:>8}")

print(f"{'layer':<8} {'name':<22} {'A0 (um2)':>14} {'A1 (um2)':>14} {'XOR (um2)':>10} {'polygons':>8}")
for line in lines:
    print(line)
if differing:
    fail(f"{differing} front-end layers differ")
print(f"PASS: {len(layers)} front-end layers and Cont identical")
