# two inverters joined by a 300 um Metal2 run, for scripts/antenna_check.py
# klayout -zz -r tests/cases/antenna/make_layouts.py -rd out=DIR
# In joined.gds the run reaches the driver on Metal2. In jumped.gds it stops 10 um short and reaches
# the driver only through a Metal3 bridge, so while Metal2 is etched the load's gate (0.2418 um2)
# sees about 60 um2 of metal with no diffusion, a ratio near 250 against the limit of 200. The
# kit's deck passes both, since the whole net joins the driver's diffusion.
import os

import pya

UNIT = 1000
LIBRARY = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
DRIVER_X = 320.0
RUN_Y = 1.685


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(
        pya.Box(round(left * UNIT), round(bottom * UNIT), round(right * UNIT), round(top * UNIT)))


def via(cell, layer, x, y):
    box(cell, layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def wire(cell, layer, start, end):
    box(cell, layer, start, RUN_Y - 0.1, end, RUN_Y + 0.1)


def make(name, jumped):
    top = layout.create_cell(name)
    inverter = layout.cell("sg13g2_inv_1").cell_index()
    top.insert(pya.CellInstArray(inverter, pya.Trans(0, 0)))
    top.insert(pya.CellInstArray(inverter, pya.Trans(round(DRIVER_X * UNIT), 0)))

    load_x = 0.4675
    driver_x = DRIVER_X + 0.97
    via(top, VIA1, load_x, RUN_Y)
    via(top, VIA1, driver_x, RUN_Y)
    if jumped:
        wire(top, METAL2, load_x - 0.1, 300.0)
        via(top, VIA2, 299.9, RUN_Y)
        wire(top, METAL3, 299.8, 310.2)
        via(top, VIA2, 310.1, RUN_Y)
        wire(top, METAL2, 310.0, driver_x + 0.1)
    else:
        wire(top, METAL2, load_x - 0.1, driver_x + 0.1)

    options = pya.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(top.cell_index())
    layout.write(os.path.join(out, f"{name}.gds"), options)


os.makedirs(out, exist_ok=True)
layout = pya.Layout()
layout.read(LIBRARY)
make("joined", False)
make("jumped", True)
