#!/usr/bin/env python3
# ============================================================================
# edge_init.py    Slot edge register start values for netlist runs
# ============================================================================

import argparse
import re
import sys

EDGE_FLOP = re.compile(r"^\s*((?:DFF|SDF)\S*)\s+(\\\S*u_slot\.(?:left|right)_edge\[\d+\]\S*)\s*\(", re.M)
SLICE_INSTANCE = re.compile(r"^\s*fcv_slice\s+(\\?\S+)\s*\(", re.M)


def module_text(netlist, name):
    text = open(netlist).read()
    match = re.search(r"^module\s+" + re.escape(name) + r"\b.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"edge_init: no module {name} in {netlist}")
    return match.group(0)


parser = argparse.ArgumentParser()
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

slices = SLICE_INSTANCE.findall(module_text(args.top_netlist, "fcv_top"))
flops = [name for _, name in EDGE_FLOP.findall(module_text(args.slice_netlist, "fcv_slice"))]
if not slices:
    sys.exit("edge_init: fcv_top places no fcv_slice")
if not flops:
    sys.exit("edge_init: no slot edge flip-flops in fcv_slice")

# ---------------------------------------------------------------- module
# Four-state simulation passes an unknown through the merged load
# multiplexer at a slot's first load, although edge_load.py proves that the
# load ignores the old edge and slope. A start value of 0 keeps it out.
lines = [
    "// " + "=" * 76,
    "// fcv_reset_x_edge_init.v    Slot edge registers start at 0",
    "// " + "=" * 76,
    "",
    "module fcv_reset_x_edge_init;",
    "",
    "    initial begin",
    "        @(posedge fcv_reset_x_tb.rst_n);",
]
for instance in slices:
    for flop in flops:
        scope = instance + " " if instance.startswith("\\") else instance
        lines.append(f"        fcv_reset_x_tb.dut.{scope}.{flop} .IQN = 1'b1;")
lines += ["    end", "", "endmodule", ""]

with open(args.out, "w") as out:
    out.write("\n".join(lines))
print(f"edge_init: {len(flops)} edge flip-flops in each of {len(slices)} slices")
