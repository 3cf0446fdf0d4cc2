#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CHAINS = 9
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=os.environ.get("BUILD", "build") + "/place/placed.odb")
parser.add_argument("--netlist", help="simulate this netlist instead of one written from --odb")
parser.add_argument("--out", default=os.environ.get("BUILD", "build") + "/scan_shift")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()
out = (ROOT / args.out).resolve()
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"scan shift FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout=args.timeout):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} returned {result.returncode}, see {log}")
    return Path(log).read_text()


# netlist
if args.netlist:
    netlist = (ROOT / args.netlist).resolve()
else:
    odb = (ROOT / args.odb).resolve()
    if not odb.is_file():
        fail(f"no database {odb}")
    netlist = out / "netlist.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(script)], out / "write_netlist.log")
if not netlist.is_file():
    fail(f"no netlist {netlist}")
text = netlist.read_text()

# instances and the net that drives each pin
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
drivers = {}
flops = []
macros = set()
for cell, name, body in instance_pattern.findall(text):
    if cell.startswith("RM_"):
        macros.add(cell)
        continue
    pins = dict(pin_pattern.findall(body))
    for pin, net in pins.items():
        if pin in OUTPUT_PINS and net:
            drivers[net] = (cell, name, pin, pins)
    if cell.startswith("sg13g2_sdf"):
        flops.append(name)
for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
    drivers[target] = ("assign", target, "", {"A": source})

# chains, traced back from scan_out through buffers, hold delay cells and inverters
lengths, inversions = [], []
on_chain = set()
for chain in range(CHAINS):
    net = f"scan_out[{chain}]"
    length = 0
    inverted = 0
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            fail(f"chain {chain}: net {net} after {length} flops has no driver or comes from another port")
        cell, name, pin, pins = drivers[net]
        if cell.startswith("sg13g2_sdf"):
            if name in on_chain:
                fail(f"chain {chain}: flop {name} is reached twice")
            on_chain.add(name)
            length += 1
            inverted ^= pin == "Q_N"
            net = pins.get("SCD", "")
        elif cell == "assign" or cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv_"):
            inverted ^= 1
            net = pins["A"]
        else:
            fail(f"chain {chain}: {net} after {length} flops is driven by {cell} {name}")
    lengths.append(length)
    inversions.append(inverted)
    print(f"chain {chain}: {length} flops traced{', inverting' if inverted else ''}")
if len(on_chain) != len(flops):
    fail(f"{len(flops) - len(on_chain)} of {len(flops)} scan flops are on no chain")

# cell functions from the kit's Liberty
cells = out / "cells.v"
liberty = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"], out / "cells.log")

# build and run
sram = KIT / "sg13g2_sram/verilog"
sources = [ROOT / "tb/scan_shift_tb.sv", ROOT / "tb/sg13g2_slgcp_1.v", cells, netlist]
sources += [sram / f"{macro}.v" for macro in sorted(macros)]
sources += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
for source in sources:
    if not source.is_file():
        fail(f"no source {source}")
run(["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "--top-module", "scan_shift_tb", "-j", str(args.threads), "--Mdir", str(out / "obj"),
     "-o", "scan_shift_tb", *map(str, sources)], out / "verilator.log")
plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
plusargs += [f"+invert{chain}={inverted}" for chain, inverted in enumerate(inversions)]
log = run([str(out / "obj/scan_shift_tb"), *plusargs], out / "simulation.log")
for line in log.splitlines():
    if line.startswith("chain ") or line.startswith("scan shift"):
        print(line)
if "scan shift FAIL" in log:
    sys.exit(1)
if "scan shift PASS" not in log:
    fail(f"no result line, see {out / 'simulation.log'}")
