#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

parser = argparse.ArgumentParser()
parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("RTL", "COPY"),
                    help="compile COPY in place of the design file RTL")
parser.add_argument("--design", default="design.json", help="design file, from the project root")
parser.add_argument("--out", default=os.environ.get("BUILD", "build") + "/reset_xcheck")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()
out = (ROOT / args.out).resolve()
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"reset xcheck FAIL: {message}")
    sys.exit(1)


def run(command, log):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {args.timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} returned {result.returncode}, see {log}")
    return Path(log).read_text()


# design files, with any replacement
design = json.loads((ROOT / args.design).read_text())
replacements = dict(args.replace)
for original in replacements:
    if original not in design["files"]:
        fail(f"{original} is not a design file")
rtl = [ROOT / replacements.get(name, name) for name in design["files"]]

# elaborated RTL
# Icarus 13 rejects a packed-array parameter, an enum taken from a conditional and member selects
# of unpacked arrays of packed structs, so the RTL is elaborated by read_slang with its processes
# kept and written as plain Verilog. Conditions become selections there, which pass an unknown
# select on as unknown, so the check is pessimistic where the RTL's if statements are optimistic.
liberties = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
liberties += [KIT / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
for source in rtl + liberties:
    if not source.is_file():
        fail(f"no source {source}")
elaborated = out / "elaborated.v"
blackboxes = [f"--blackboxed-module {macro}" for macro in design["macros"] + ["sg13g2_slgcp_1"]]
script = [f"read_liberty -lib {liberty}" for liberty in liberties]
script.append(f"read_slang --no-proc --keep-hierarchy --top {design['top']} {' '.join(blackboxes)} {' '.join(map(str, rtl))}")
script += [f"hierarchy -check -top {design['top']}", "bwmuxmap", f"write_verilog -noattr {elaborated}"]
run(["yosys", "-q", "-p", "; ".join(script)], out / "yosys.log")

# the kit's clock gate, taken out of the cell library because Icarus rejects other cells' timing
cells = KIT / "sg13g2_stdcell/verilog"
library = cells / "sg13g2_stdcell.v"
if not library.is_file():
    fail(f"no cell models {library}")
gate = re.search(r"module sg13g2_slgcp_1\b.*?endmodule", library.read_text(), re.S)
if not gate:
    fail("no sg13g2_slgcp_1 in the cell models")
clock_gate = out / "sg13g2_slgcp_1.v"
clock_gate.write_text("`timescale 1ns/10ps\n" + gate.group(0) + "\n")

# compile and run
sram = KIT / "sg13g2_sram/verilog"
sources = [ROOT / "tb/reset_xcheck_tb.v", elaborated, clock_gate, cells / "sg13g2_udp.v"]
sources += [sram / f"{macro}.v" for macro in design["macros"]]
sources += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
for source in sources:
    if not source.is_file():
        fail(f"no source {source}")
simulation = out / "reset_xcheck.vvp"
run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(simulation), *map(str, sources)],
    out / "iverilog.log")
log = run(["vvp", "-n", str(simulation)], out / "simulation.log")
for line in log.splitlines():
    if " ns: " in line or line.startswith("reset xcheck"):
        print(line)
if "reset xcheck FAIL" in log:
    sys.exit(1)
if "reset xcheck PASS" not in log:
    fail(f"no result line, see {out / 'simulation.log'}")
