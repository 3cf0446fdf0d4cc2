#!/usr/bin/env python3
import os
import re
import sys

if "odb" not in sys.modules:
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", __file__] + sys.argv[1:])

import odb

settings = open("flow/settings.tcl").read()


def setting(name):
    return float(re.search(r"set %s\s+(\S+)" % re.escape(name), settings).group(1))


build = os.environ.get("BUILD", "build")
placed = sys.argv[1] if len(sys.argv) > 1 else f"{build}/place/placed.odb"
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
um = lambda value: value / dbu

# outline
die = block.getDieArea()
width, height = um(die.xMax()), um(die.yMax())
notch_x, notch_y = width / 2, height / 2
def corners(polygon):
    points = [(um(p.getX()), um(p.getY())) for p in polygon.getPoints()]
    return points[:-1] if points[0] == points[-1] else points


die_points = corners(block.getDieAreaPolygon())
check(len(die_points) == 6, f"die is an L with {len(die_points)} corners")
# the outline is fixed in the flow settings: bounding box and notch corner
want = (setting("floorplan(width)"), setting("floorplan(height)"))
check(abs(width - want[0]) < 0.001 and abs(height - want[1]) < 0.001,
      f"die bounding box {width:.2f} x {height:.2f} um (fixed at {want[0]:.2f} x {want[1]:.2f})")
want_notch = (setting("floorplan(notch_x)"), setting("floorplan(notch_y)"))
inner = [p for p in die_points if 0 < p[0] < width and 0 < p[1] < height]
check(len(inner) == 1 and abs(inner[0][0] - want_notch[0]) < 0.001 and abs(inner[0][1] - want_notch[1]) < 0.001,
      f"notch corner {inner} (fixed at ({want_notch[0]:.2f}, {want_notch[1]:.2f}))")
notch_x, notch_y = want_notch
core_points = corners(block.getCoreAreaPolygon())
core_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(core_points, core_points[1:] + core_points[:1]))) / 2

# cells, macros and keep-outs
halo = setting("floorplan(halo)")
macros, cells = [], []
# fill cells of a routed database are left out
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_SPACER":
        continue
    (macros if master.isBlock() else cells).append(inst)
area = lambda inst: um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)
utilization = (cell_area + macro_area) / core_area
print(f"      core {core_area / 1e6:.3f} mm2 over the L, cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2")
check(0.45 <= utilization <= 0.70, f"utilization over the L {100 * utilization:.1f}% (fixed outline, 52% of the frozen synthesis)")

boxes = []
for inst in macros:
    box = inst.getBBox()
    boxes.append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
    check(inst.getOrient() in ("R0", "MX"), f"macro {inst.getName()} orientation {inst.getOrient()}")
check(len(macros) == 12, f"{len(macros)} SRAM macros")

# back-to-back pairs keep the pair gap, since the kit's SRAM wells meet closer than NW.b allows
pair_gap = setting("floorplan(pair_gap)")
closest = min(
    (max(b[1] - a[3], a[1] - b[3]) for i, a in enumerate(boxes) for b in boxes[i + 1:] if a[0] < b[2] and b[0] < a[2]),
    default=pair_gap,
)
check(closest >= pair_gap - 0.005, f"closest macros one above the other {closest:.2f} um apart (at least {pair_gap:.2f})")
intruders = 0
in_notch = 0
for inst in cells:
    box = inst.getBBox()
    x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
    if x1 > notch_x and y1 > notch_y:
        in_notch += 1
    for mx0, my0, mx1, my1 in boxes:
        if x0 < mx1 + halo - 0.01 and x1 > mx0 - halo + 0.01 and y0 < my1 + halo - 0.01 and y1 > my0 - halo + 0.01:
            intruders += 1
            break
check(in_notch == 0, f"{in_notch} cells in the northeast quarter")
check(intruders == 0, f"{intruders} cells inside a {halo:.0f} um macro halo")

# pins
sides = {"west": 0, "notch_south": 0, "notch_west": 0, "south": 0}
wrong = []
layers_used = set()
supply_layers = set()
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            supply_layers.update(b.getTechLayer().getName() for b in bpin.getBoxes())
        continue
    bpin = bterm.getBPins()[0]
    box = bpin.getBBox()
    layers_used.update(b.getTechLayer().getName() for b in bpin.getBoxes())
    x, y = um(box.xCenter()), um(box.yCenter())
    if name.startswith("rec_"):
        side = "west" if um(box.xMin()) == 0 else None
    elif re.match(r"fs_(ar|r)", name):
        side = "notch_south" if abs(um(box.yMax()) - notch_y) < 0.01 and x > notch_x else None
    elif re.match(r"fs_(aw|w|b)", name):
        side = "notch_west" if abs(um(box.xMax()) - notch_x) < 0.01 and y > notch_y else None
    else:
        side = "south" if um(box.yMin()) == 0 else None
    if side:
        sides[side] += 1
    else:
        wrong.append(name)
check(not wrong, f"pins by interface and edge {sides}" + (f", misplaced {wrong[:5]}" if wrong else ""))
check(layers_used <= {"Metal2", "Metal3", "Metal4", "Metal5"}, f"signal pin layers {sorted(layers_used)}")
check(supply_layers == {"TopMetal1"}, f"supply pin layers {sorted(supply_layers)}")
clock_x = um(block.findBTerm("clk").getBPins()[0].getBBox().xCenter())
gap = sorted(b for b in boxes if b[1] < 20)
check(any(left[2] < clock_x < right[0] for left, right in zip(gap, gap[1:])), f"clk at x {clock_x:.1f} um in a gap of row S0")

# power grid and routing layers
grid_layers = set()
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia():
                grid_layers.add(wire.getTechLayer().getName())
check("TopMetal2" not in grid_layers, f"grid layers {sorted(grid_layers)}")
flow_text = open("flow/gplace.tcl").read() + open("flow/dplace.tcl").read()
check(all("-signal Metal2-Metal5" in line for line in flow_text.splitlines() if "set_routing_layers" in line), "signal routing on Metal2 to Metal5")


# scan chains
# the depth bound only stops a loop: after the routed ECO's clock-pin buffers, release 1.1's run 3
# clocks its spare flops through 22 buffers
def clock_root(net, depth=0):
    if net is None or depth > 100:
        return ""
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            pin = inst.findITerm("CLK") or inst.findITerm("A")
            return clock_root(pin.getNet(), depth + 1)
    return ""


# repair buffers may stand between a flop and the next scan input
def next_in_chain(net, out_net):
    loads, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current == out_net:
            return out_net, []
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                loads.append(iterm)
            elif re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                pending.append(inst.findITerm("X").getNet())
    return net, loads


# a synchronizer's first stage samples a flop of another clock or a constant
def first_stage(inst):
    clock = clock_root(inst.findITerm("CLK").getNet())
    net = inst.findITerm("D").getNet()
    if net is None:
        return True
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        driver = iterm.getInst()
        if driver.getMaster().getName().startswith("sg13g2_tie"):
            return True
        driver_clock = driver.findITerm("CLK")
        if driver_clock is not None and clock_root(driver_clock.getNet()) != clock:
            return True
    return False


scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")}
chained = set()
chains = int(setting("scan(core_chains)")) + 1
for chain in range(chains):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    out_net = block.findBTerm(f"scan_out[{chain}]").getNet()
    clocks, length, last = set(), 0, None
    while net is not None and net != out_net:
        net, loads = next_in_chain(net, out_net)
        if net == out_net or len(loads) != 1:
            break
        inst = loads[0].getInst()
        chained.add(inst.getName())
        clocks.add(clock_root(inst.findITerm("CLK").getNet()))
        length += 1
        last = inst
        net = inst.findITerm("Q").getNet()
    expected = {"ring_clk"} if chain == chains - 1 else {"clk"}
    check(last is not None and not first_stage(last), f"chain {chain} does not end on a synchronizer's first stage")
    check(net == out_net and clocks == expected, f"chain {chain}: {length} flops on {sorted(clocks)}, reaches scan_out[{chain}]: {net == out_net}")
check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops in chains")

# spare groups by tile
tile = setting("spare(tile)")
core_box = block.getCoreArea()
row_length = {}
for row in block.getRows():
    box = row.getBBox()
    x = um(box.xMin())
    while x < um(box.xMax()) - 1e-6:
        column, line = int((x - um(core_box.xMin())) // tile), int((um(box.yMin()) - um(core_box.yMin())) // tile)
        right = min(um(box.xMax()), um(core_box.xMin()) + (column + 1) * tile)
        row_length[(column, line)] = row_length.get((column, line), 0) + right - x
        x = right
needed = {key for key, length in row_length.items() if length >= 0.2 * tile * tile / 3.78}
groups = {}
spare_area = 0.0
for inst in cells:
    match = re.match(r"spare_(\d+)_(\d+)_", inst.getName())
    if match:
        spare_area += area(inst)
        key = (int(match.group(1)), int(match.group(2)))
        groups.setdefault(key, []).append(inst)
missing = sorted(needed - set(groups))
check(not missing, f"{len(groups)} spare groups for {len(needed)} tiles with rows" + (f", missing {missing[:5]}" if missing else ""))
short = [key for key, members in groups.items() if sum(m.getName() in chained for m in members) < 2]
check(not short, f"every group has two flops in the chains ({len(short)} short)")
check(spare_area >= 0.02 * cell_area, f"spare area {spare_area:.0f} um2, {100 * spare_area / cell_area:.2f}% of the standard cells")

print("check_floorplan: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
