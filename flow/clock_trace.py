import argparse
import collections
import re
import statistics

# Wire per um on the placement estimate, from the kit's setRC.tcl with capacitance scaled as flow/rc.tcl
# scales it. The estimate gives the clock wire (mean of Metal4 and Metal5) only to clock nets that clock
# no register, as the global router's non-leaf test does; a leaf net takes the signal wire.
ESTIMATE = {
    "upper": {"ohm": (0.631424 + 0.684051) / 2,
              "slow": (0.166454 + 0.0857431) / 2 * 1.40, "fast": (0.166454 + 0.0857431) / 2 * 1.10},
    "leaf": {"ohm": 2.07259, "slow": 0.173072 * 1.40, "fast": 0.173072 * 1.10},
}
TREE_CELLS = ("sg13g2_buf", "sg13g2_slgcp", "sg13g2_antenna")
# cut resistance of the tech LEF, ohm
VIA_OHM = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
CORNERS = ("slow", "fast")


def read_trace(path):
    tree = {"registers": {}, "nets": {}, "loads": collections.defaultdict(list), "pins": {}, "net_of": {}}
    with open(path) as file:
        for line in file:
            # odb escapes the brackets of flattened names and the timer does not
            fields = line.replace("\\", "").split()
            if fields[0] == "register":
                tree["registers"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "net":
                routed = {}
                for item in fields[10:]:
                    key, value = item.split("=")
                    routed[key] = float(value)
                tree["nets"][fields[1]] = {
                    "driver": fields[2], "master": fields[3], "x": float(fields[4]), "y": float(fields[5]),
                    "wire": {"slow": float(fields[6]), "fast": float(fields[8])},
                    "pin_cap": {"slow": float(fields[7]), "fast": float(fields[9])},
                    "routed": routed,
                }
            elif fields[0] == "load":
                tree["loads"][fields[1]].append((fields[2], fields[3], float(fields[4]), float(fields[5])))
                tree["net_of"][fields[2]] = fields[1]
            elif fields[0] == "pin":
                if fields[2] == "-":
                    continue
                tree["pins"][fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
    tree["driven"] = {net["driver"]: name for name, net in tree["nets"].items()}
    return tree


def input_pin(driver, tree):
    inst = driver.rsplit("/", 1)[0]
    for name in (inst + "/A", inst + "/CLK"):
        if name in tree["net_of"]:
            return name
    return None


def path_of(pin, tree):
    # stages from the register clock pin up to the port, as (kind, from, to, net or master)
    stages = []
    while pin in tree["net_of"]:
        net = tree["net_of"][pin]
        driver = tree["nets"][net]["driver"]
        stages.append(("wire", driver, pin, net))
        if driver == "clk":
            break
        above = input_pin(driver, tree)
        if above is None:
            break
        stages.append(("cell", above, driver, tree["nets"][net]["master"]))
        pin = above
    return list(reversed(stages))


def delay(stage, tree, corner):
    index = CORNERS.index(corner)
    start = tree["pins"].get(stage[1])
    end = tree["pins"].get(stage[2])
    if stage[1] == "clk":
        start = (0.0, 0.0)
    if start is None or end is None:
        return None
    return end[index] - start[index]


def components(pin, tree):
    # leaf wire, leaf driver, upper wires and upper cells at each corner; ECO clock-pin buffers apart
    found = {corner: collections.Counter() for corner in CORNERS}
    path = path_of(pin, tree)
    leaf_net = path[-1][3] if path else None
    for stage in path:
        for corner in CORNERS:
            value = delay(stage, tree, corner) or 0.0
            if stage[0] == "wire":
                key = "leaf wire" if stage[3] == leaf_net else "upper wires"
            elif stage[2].startswith("eco_clkbuf"):
                key = "ECO buffer"
            elif stage[2] == path[-1][1]:
                key = "leaf driver"
            else:
                key = "upper cells"
            found[corner][key] += value
    return found, path


def net_class(net, tree):
    return "leaf" if any(not master.startswith(TREE_CELLS) for _, master, _, _ in tree["loads"][net]) else "upper"


def estimate_length(net, tree):
    return tree["nets"][net]["wire"]["slow"] / ESTIMATE[net_class(net, tree)]["slow"]


def hpwl(net, tree):
    points = [(tree["nets"][net]["x"], tree["nets"][net]["y"])] + [(x, y) for _, _, x, y in tree["loads"][net]]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def routed_length(net, tree, layers=None):
    routed = tree["nets"].get(net, {}).get("routed", {})
    return sum(value for key, value in routed.items() if key.startswith("Metal") and (layers is None or key in layers))


def via_ohm(net, tree):
    routed = tree["nets"].get(net, {}).get("routed", {})
    return sum(VIA_OHM.get(key, 0.0) * count for key, count in routed.items())


def read_spef_resistance(path, names):
    # total resistance and capacitance of the named nets
    index = {}
    found = {}
    wanted = set(names)
    with open(path) as file:
        section = None
        current = None
        scale = 1.0
        for line in file:
            if line.startswith("*C_UNIT"):
                unit = line.split()[2]
                scale = {"PF": 1e3, "FF": 1.0}[unit] * float(line.split()[1])
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS") \
                    and not line.startswith("*D_NET"):
                parts = line.replace("\\", "").split()
                if len(parts) == 2 and parts[1] in wanted:
                    index[parts[0]] = parts[1]
            if line.startswith("*D_NET"):
                section = "net"
                parts = line.split()
                current = index.get(parts[1])
                if current is not None:
                    found[current] = {"ohm": 0.0, "ff": float(parts[2]) * scale, "resistors": 0}
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = "net"
                current = None
            elif section == "res" and current is not None:
                parts = line.split()
                if len(parts) == 4:
                    found[current]["ohm"] += float(parts[3])
                    found[current]["resistors"] += 1
    return found


def leaf_of(pin, tree):
    net = tree["net_of"].get(pin)
    return tree["nets"][net]["driver"] if net else None


def gate_of(pin, tree):
    for stage in reversed(path_of(pin, tree)):
        if stage[0] == "cell" and stage[3] == "sg13g2_slgcp_1":
            return stage[2].rsplit("/", 1)[0]
    return "(ungated)"


def ancestor(pin, tree, depth):
    cells = [stage for stage in path_of(pin, tree) if stage[0] == "cell"]
    if len(cells) <= depth:
        return cells[-1][2].rsplit("/", 1)[0] if cells else "clk"
    return cells[depth][2].rsplit("/", 1)[0]


def summary(values):
    ordered = sorted(values)
    pick = lambda fraction: ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]
    return "mean %+.3f  sd %.3f  min %+.3f  p5 %+.3f  median %+.3f  p95 %+.3f  max %+.3f" % (
        statistics.mean(values), statistics.pstdev(values), ordered[0], pick(0.05), pick(0.5), pick(0.95), ordered[-1])


def grouped(report, title, key, common, growth, before, after, count=8):
    groups = collections.defaultdict(list)
    for pin in common:
        groups[key(pin)].append(pin)
    rows = []
    for name, pins in groups.items():
        if len(pins) < 4:
            continue
        rows.append((statistics.mean(growth["slow"][pin] for pin in pins),
                     statistics.mean(growth["fast"][pin] for pin in pins), name, len(pins),
                     statistics.mean(before[pin][0] for pin in pins), statistics.mean(after[pin][0] for pin in pins)))
    rows.sort()
    report.append("")
    report.append("growth by %s (%d groups of 4 registers or more), slow mean growth: %s" % (
        title, len(rows), summary([row[0] for row in rows])))
    report.append("  %-58s %5s %8s %8s %8s %8s" % ("group", "regs", "tree", "final", "slow", "fast"))
    shown = rows[:count] + [None] + rows[-count:] if len(rows) > 2 * count else rows
    for row in shown:
        if row is None:
            report.append("  ...")
            continue
        report.append("  %-58s %5d %8.3f %8.3f %+8.3f %+8.3f" % (row[2][:58], row[3], row[4], row[5], row[0], row[1]))
    return rows


def net_lines(report, net, before, after, spef):
    estimate = before["nets"].get(net)
    routed = after["nets"].get(net)
    if estimate is None or routed is None:
        report.append("    net %s: not on both databases" % net)
        return
    length = estimate_length(net, before)
    rc = ESTIMATE[net_class(net, before)]
    total = routed_length(net, after)
    layers = " ".join("%s %.0f" % (key, value) for key, value in sorted(routed["routed"].items()) if key.startswith("Metal"))
    vias = " ".join("%s %d" % (key, value) for key, value in sorted(routed["routed"].items()) if not key.startswith("Metal"))
    extracted = spef.get(net, {})
    report.append("    net %s: hpwl %.0f um, estimate %.0f um, routed %.0f um (%.2f of the estimate)" % (
        net, hpwl(net, before), length, total, total / length if length else 0.0))
    report.append("      routed by layer: %s; vias: %s (%.0f ohm at the tech LEF's cut resistance)" % (
        layers or "none", vias or "none", via_ohm(net, after)))
    report.append("      R estimate %.0f ohm, extracted %.0f ohm; wire C slow estimate %.1f fF, extracted %.1f fF; fast %.1f and %.1f fF" % (
        length * rc["ohm"], extracted.get("ohm", float("nan")), estimate["wire"]["slow"], routed["wire"]["slow"],
        estimate["wire"]["fast"], routed["wire"]["fast"]))


def stage_lines(report, pin, before, after, spef):
    path_before = path_of(pin, before)
    path_after = path_of(pin, after)
    report.append("  %s: slow %.3f -> %.3f ns, fast %.3f -> %.3f ns" % (
        pin, before["registers"][pin][0], after["registers"][pin][0], before["registers"][pin][1], after["registers"][pin][1]))
    keys_after = {(stage[1], stage[2]): stage for stage in path_after}
    for stage in path_before:
        late = keys_after.get((stage[1], stage[2]))
        values = [delay(stage, before, corner) for corner in CORNERS]
        values_after = [delay(late, after, corner) if late else None for corner in CORNERS]
        text = lambda value: "%.3f" % value if value is not None else "-"
        growth = lambda a, b: "%+.3f" % (b - a) if a is not None and b is not None else "-"
        report.append("    %-4s %-45s -> %-45s slow %s -> %s (%s)  fast %s -> %s (%s)" % (
            stage[0], stage[1][:45], stage[2][:45], text(values[0]), text(values_after[0]), growth(values[0], values_after[0]),
            text(values[1]), text(values_after[1]), growth(values[1], values_after[1])))
    extra = [stage for stage in path_after if (stage[1], stage[2]) not in {(s[1], s[2]) for s in path_before}]
    for stage in extra:
        report.append("    %-4s %-45s -> %-45s final only: slow %.3f fast %.3f" % (
            stage[0], stage[1][:45], stage[2][:45], delay(stage, after, "slow") or 0.0, delay(stage, after, "fast") or 0.0))
    for net in [stage[3] for stage in path_before if stage[0] == "wire"]:
        net_lines(report, net, before, after, spef)


def main():
    parser = argparse.ArgumentParser(description="compare the clock arrivals of two stages")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--spef", help="extraction of the later stage, slow corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    before = read_trace(arguments.before)
    after = read_trace(arguments.after)
    report = []

    # registers matched by name
    common = sorted(set(before["registers"]) & set(after["registers"]))
    report.append("registers: %d on the tree, %d final, %d on both" % (
        len(before["registers"]), len(after["registers"]), len(common)))
    growth = {corner: {pin: after["registers"][pin][index] - before["registers"][pin][index] for pin in common}
              for index, corner in enumerate(CORNERS)}
    for index, corner in enumerate(CORNERS):
        times_before = [before["registers"][pin][index] for pin in common]
        times_after = [after["registers"][pin][index] for pin in common]
        report.append("%s: tree mean %.3f skew %.3f, final mean %.3f skew %.3f ns" % (
            corner, statistics.mean(times_before), max(times_before) - min(times_before),
            statistics.mean(times_after), max(times_after) - min(times_after)))
        report.append("%s growth: %s ns" % (corner, summary(list(growth[corner].values()))))

    # latest and earliest registers
    extremes = []
    for label, tree in (("tree", before), ("final", after)):
        for index, corner in enumerate(CORNERS):
            ordered = sorted(common, key=lambda pin: tree["registers"][pin][index])
            for kind, pins in (("earliest", ordered[:3]), ("latest", ordered[-3:][::-1])):
                for pin in pins:
                    report.append("%-5s %-4s %-8s %-60s tree %.3f final %.3f growth %+.3f" % (
                        label, corner, kind, pin[:60], before["registers"][pin][index], after["registers"][pin][index],
                        growth[corner][pin]))
                if corner == "slow":
                    extremes.append(pins[0])

    # growth by the path's parts: leaf wire, leaf driver, upper wires, upper cells
    parts = {}
    for pin in common:
        first, _ = components(pin, before)
        second, _ = components(pin, after)
        parts[pin] = {corner: {key: second[corner][key] - first[corner][key]
                               for key in set(first[corner]) | set(second[corner])} for corner in CORNERS}
    keys = ["leaf wire", "leaf driver", "upper wires", "upper cells", "ECO buffer"]
    report.append("")
    report.append("growth by part of the path (ns, over every register)")
    for corner in CORNERS:
        for key in keys:
            values = [parts[pin][corner].get(key, 0.0) for pin in common]
            if any(values):
                report.append("  %-4s %-12s %s" % (corner, key, summary(values)))
    report.append("  registers behind an ECO clock-pin buffer: %d" % sum(
        1 for pin in common if leaf_of(pin, after) and leaf_of(pin, after).startswith("eco_clkbuf")))

    # subtrees, by the tree's own structure
    grouped(report, "leaf driver", lambda pin: leaf_of(pin, before), common, growth, before["registers"], after["registers"])
    grouped(report, "clock gate", lambda pin: gate_of(pin, before), common, growth, before["registers"], after["registers"])
    for depth in (2, 4, 6):
        grouped(report, "tree buffer %d cells below the port" % depth, lambda pin: ancestor(pin, before, depth), common,
                growth, before["registers"], after["registers"], count=5)

    # every clock net: estimate against routing
    names = [name for name in before["nets"] if name in after["nets"]]
    spef = read_spef_resistance(arguments.spef, names) if arguments.spef else {}
    classes = collections.defaultdict(list)
    for name in names:
        classes[net_class(name, before)].append(name)
    report.append("")
    report.append("clock nets, estimate against routing (sums over each class)")
    report.append("  %-6s %5s %9s %9s %9s %6s %6s %6s %6s %7s %7s %7s %7s %7s" % (
        "class", "nets", "hpwl", "estimate", "routed", "M2+M3", "M4+M5", "M1", "ratio", "ohm/um", "est", "fF/um", "est",
        "vias/n"))
    per_net = []
    for label in ("leaf", "upper"):
        members = classes[label]
        estimate = sum(estimate_length(name, before) for name in members)
        routed = sum(routed_length(name, after) for name in members)
        low = sum(routed_length(name, after, {"Metal2", "Metal3"}) for name in members)
        high = sum(routed_length(name, after, {"Metal4", "Metal5"}) for name in members)
        first = sum(routed_length(name, after, {"Metal1"}) for name in members)
        ohm = sum(spef[name]["ohm"] for name in members if name in spef)
        ohm_length = sum(routed_length(name, after) for name in members if name in spef)
        farad = sum(after["nets"][name]["wire"]["slow"] for name in members)
        vias = sum(value for name in members for key, value in after["nets"][name]["routed"].items() if not key.startswith("Metal"))
        report.append("  %-6s %5d %9.0f %9.0f %9.0f %5.0f%% %5.0f%% %5.0f%% %6.2f %7.3f %7.3f %7.3f %7.3f %7.1f" % (
            label, len(members), sum(hpwl(name, before) for name in members), estimate, routed,
            100 * low / routed if routed else 0, 100 * high / routed if routed else 0, 100 * first / routed if routed else 0,
            routed / estimate if estimate else 0, ohm / ohm_length if ohm_length else float("nan"), ESTIMATE[label]["ohm"],
            farad / routed if routed else 0, ESTIMATE[label]["slow"], vias / len(members) if members else 0))
        for name in members:
            loads = [pin for pin, _, _, _ in before["loads"][name] if pin in after["pins"] and pin in before["pins"]]
            driver = before["nets"][name]["driver"]
            if not loads or driver not in after["pins"] or (driver != "clk" and driver not in before["pins"]):
                continue
            start_before = before["pins"][driver][0] if driver != "clk" else 0.0
            start_after = after["pins"][driver][0] if driver != "clk" else 0.0
            worst_before = max(before["pins"][pin][0] - start_before for pin in loads)
            worst_after = max(after["pins"][pin][0] - start_after for pin in loads)
            routed_net = routed_length(name, after)
            per_net.append((label, name, worst_before, worst_after, routed_net,
                            routed_length(name, after, {"Metal2", "Metal3"}) / routed_net if routed_net else 0.0,
                            estimate_length(name, before)))
    report.append("")
    report.append("worst wire delay of each net, slow corner (ns): estimate against extraction")
    for label in ("leaf", "upper"):
        rows = [row for row in per_net if row[0] == label]
        report.append("  %-5s estimate %s" % (label, summary([row[2] for row in rows])))
        report.append("  %-5s routed   %s" % (label, summary([row[3] for row in rows])))
        report.append("  %-5s growth   %s" % (label, summary([row[3] - row[2] for row in rows])))
        for low, high in ((0.0, 0.25), (0.25, 0.75), (0.75, 1.01)):
            band = [row for row in rows if low <= row[5] < high]
            if band:
                report.append("  %-5s %3.0f-%3.0f%% of the wire on Metal2/Metal3: %4d nets, growth mean %+.4f ns, "
                              "routed/estimate %.2f" % (label, 100 * low, min(100, 100 * high), len(band),
                                                        statistics.mean(row[3] - row[2] for row in band),
                                                        sum(row[4] for row in band) / sum(row[6] for row in band)))
        rows.sort(key=lambda row: row[3] - row[2])
        for row in rows[-5:][::-1]:
            report.append("  %-5s most grown %-52s %.3f -> %.3f ns, routed %.0f um (%.0f%% Metal2/Metal3), estimate %.0f um" % (
                label, row[1][:52], row[2], row[3], row[4], 100 * row[5], row[6]))

    # tree cells: delay growth against the growth of the load they drive
    cells = collections.defaultdict(list)
    for name, net in before["nets"].items():
        driver = net["driver"]
        above = input_pin(driver, before) if driver != "clk" else None
        if above is None or name not in after["nets"] or driver not in after["pins"] or above not in after["pins"]:
            continue
        if above not in before["pins"] or driver not in before["pins"]:
            continue
        grown = (after["pins"][driver][0] - after["pins"][above][0]) - (before["pins"][driver][0] - before["pins"][above][0])
        load_before = net["wire"]["slow"] + net["pin_cap"]["slow"]
        load_after = after["nets"][name]["wire"]["slow"] + after["nets"][name]["pin_cap"]["slow"]
        cells[net["master"]].append((grown, load_before, load_after, name, routed_length(name, after), estimate_length(name, before)))
    report.append("")
    report.append("tree cells by master, slow corner: delay growth and the wire load they drive")
    report.append("  %-15s %5s %9s %9s %9s %9s %10s %10s" % ("master", "cells", "mean", "max", "load tree", "final",
                                                             "fF/um tree", "final"))
    for master, rows in sorted(cells.items()):
        report.append("  %-15s %5d %+9.3f %+9.3f %8.1f %9.1f %10.3f %10.3f" % (
            master, len(rows), statistics.mean(row[0] for row in rows), max(row[0] for row in rows),
            statistics.mean(row[1] for row in rows), statistics.mean(row[2] for row in rows),
            sum(before["nets"][row[3]]["wire"]["slow"] for row in rows) / max(1e-9, sum(row[5] for row in rows)),
            sum(after["nets"][row[3]]["wire"]["slow"] for row in rows) / max(1e-9, sum(row[4] for row in rows))))
    every = sorted((row + (master,) for master, rows in cells.items() for row in rows), reverse=True)
    for row in every[:12]:
        report.append("  most grown %-15s %-52s %+.3f ns, load %.1f -> %.1f fF, wire %.0f -> %.0f um" % (
            row[6], row[3][:52], row[0], row[1], row[2], row[5], row[4]))
    gated = cells.get("sg13g2_slgcp_1", [])
    if len(gated) > 2:
        pairs = [(row[2] - row[1], row[0]) for row in gated]
        mean_x = statistics.mean(pair[0] for pair in pairs)
        mean_y = statistics.mean(pair[1] for pair in pairs)
        slope = sum((x - mean_x) * (y - mean_y) for x, y in pairs) / max(1e-9, sum((x - mean_x) ** 2 for x, _ in pairs))
        report.append("  clock gates: delay growth %.4f ns per fF of added load (least squares over %d gates), "
                      "correlation %.2f" % (slope, len(pairs), statistics.correlation([p[0] for p in pairs], [p[1] for p in pairs])))

    # clock paths of the latest and earliest registers
    report.append("")
    report.append("clock paths of the earliest and latest registers, slow corner (tree then final)")
    seen = []
    for pin in extremes:
        if pin in seen:
            continue
        seen.append(pin)
        stage_lines(report, pin, before, after, spef)

    with open(arguments.out, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
