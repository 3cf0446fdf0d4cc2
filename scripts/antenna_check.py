#!/usr/bin/env python3
# antenna ratios of a layout by the kit's antenna deck, with a driver or diode counted only from the
# metal that joins it: python3 scripts/antenna_check.py --gds G --top T --out DIR [--threads N]
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{rule}_{layer}" for layer in LAYERS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
              + ["Ant.g", "Ant.h", "Ant.i"])

# The kit's deck sets a net's diode flag once, from the diffusion that the whole net joins, so a
# driver that only a higher metal reaches protects the gate on every layer. These edits count a
# layer's metal only where no diffusion joins the gate through that layer and those below it.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def strict_deck(out):
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    text = open(source).read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"the kit's antenna deck has {count} matches of {pattern}, where one was expected")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{decks}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's antenna deck sets script_dir {count} times, where once was expected")
    path = os.path.join(out, "strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def strip(text):
    return (text or "").strip().strip("'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=150, help="minutes")
    args = parser.parse_args()

    # the deck opens its report from the layout's folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    if not os.path.isfile(args.gds):
        fail(f"no layout at {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = strict_deck(args.out)
    report = os.path.join(args.out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(os.path.join(args.out, "antenna.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout * 60)
        except subprocess.TimeoutExpired:
            fail(f"the antenna deck ran past {args.timeout:g} minutes")
    if result.returncode != 0:
        fail(f"the antenna deck stopped with exit code {result.returncode} (see {args.out}/antenna.log)")
    if not os.path.isfile(report):
        fail(f"the antenna deck wrote no report at {report}")

    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{report} cannot be read: {error}")
    found = {strip(category.findtext("name")) for category in root.iter("category")}
    missing = [name for name in CATEGORIES if name not in found]
    if missing:
        fail(f"the report has no category {', '.join(missing)}")

    # a gate over the ratio on one metal is over it on each metal above, so each gate is listed
    # once, at the first metal where its ratio is over the limit
    gates = {}
    count = 0
    for item in root.iter("item"):
        count += 1
        category = strip(item.findtext("category"))
        values = [strip(value.text) for value in item.iter("value")]
        shape = next((value for value in values if value.startswith(("polygon", "box"))), "")
        ratios = dict(re.findall(r"^\[#(\w+)\] float: (\S+)$", "\n".join(values), re.M))
        gates.setdefault(shape, []).append((category, ratios))
    print(f"layout {args.gds}")
    print(f"antenna markers: {count}, on {len(gates)} gates")
    for shape, found in sorted(gates.items()):
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", shape)]
        where = "somewhere"
        if numbers:
            xs, ys = numbers[0::2], numbers[1::2]
            where = f"({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f})"
        order = {name: index for index, name in enumerate(CATEGORIES)}
        category, ratios = min(found, key=lambda entry: order.get(entry[0], len(order)))
        layer = category.split("_", 1)[-1]
        total = ratios.get(SUMS.get(layer, ""))
        ratio = f" {float(total):.1f}" if total else ""
        parts = " ".join(f"{key[:-6]} {float(value):.1f}" for key, value in sorted(ratios.items())
                         if key.endswith("_ratio") and float(value) > 0)
        print(f"  gate at {where}: {category}{ratio} (layers {parts})")
    if count:
        fail(f"{count} antenna markers on {len(gates)} gates in {report}")
    print("PASS: no antenna marker")


if __name__ == "__main__":
    main()
