#!/usr/bin/env python3
import collections
import re
import sys

netlist, planned = sys.argv[1], int(sys.argv[2])
masters = collections.Counter()
for line in open(netlist):
    match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
    if match:
        masters[match.group(1)] += 1

buffers = sum(n for m, n in masters.items() if re.match(r"sg13g2_(buf|dlygate)", m))
ties = sum(n for m, n in masters.items() if m.startswith(("sg13g2_tiehi", "sg13g2_tielo")))
macros = sum(n for m, n in masters.items() if m.startswith("RM_"))
flops = sum(n for m, n in masters.items() if re.match(r"sg13g2_s?df", m))
gates = sum(n for m, n in masters.items() if m.startswith("sg13g2_slgcp"))
total = sum(masters.values()) - macros
logic = total - buffers - ties
print(f"cells {total}  buffers {buffers}  ties {ties}  macros {macros}")
print(f"logic cells (buffers and ties aside) {logic}, planned {planned}, ratio {logic / planned:.2f}")
print(f"flops {flops}  clock gates {gates}")
