#!/usr/bin/env python3
# ============================================================================
# edge_load.py    Proof that slot edge loads ignore old state
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,|\s*$)", re.S)
REGISTER = re.compile(r"^(SDFH|DFF|ICG)")
SLOT = r"u_(poly|shot)_raster\.g_slot\[(\d+)\]\.u_slot\."
EDGE = re.compile(SLOT + r"(left|right)_edge\[(\d+)\]")
PENDING = re.compile(SLOT + r"pending_x_(left|right)\[(\d+)\]")
ACTIVATE = re.compile(SLOT + r"activate\$")


def fail(message):
    print(f"EDGE-LOAD FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# ---------------------------------------------------------------- combinational cell models
# Registers become free inputs, so only the combinational models are read
models = re.findall(r"^module .*?^endmodule\n", Path(args.cells).read_text(), re.M | re.S)
combinational = [model for model in models if "always" not in model]
if not combinational:
    fail(f"no combinational cell models in {args.cells}")
(work / "cells_comb.v").write_text("".join(combinational))

# ---------------------------------------------------------------- registers out of the slice
text = Path(args.slice_netlist).read_text()
found = re.search(r"^module fcv_slice\b.*?^endmodule", text, re.M | re.S)
if not found:
    fail(f"no module fcv_slice in {args.slice_netlist}")
body = found.group(0)

register_outputs = set()
edges = []
pending = {}
activate = {}
kept = []
last = 0
for match in INSTANCE.finditer(body):
    master, name, connections = match.groups()
    if not REGISTER.match(master):
        continue
    pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
    kept.append(body[last:match.start()])
    last = match.end()
    register_outputs.update(pins[pin] for pin in ("QN", "Q", "GCLK") if pin in pins)
    if edge := EDGE.search(name):
        edges.append((edge.groups(), pins["D"]))
    elif bit := PENDING.search(name):
        pending[bit.groups()] = pins["QN"]
    elif slot := ACTIVATE.search(name):
        activate[slot.groups()] = pins["QN"]

kept.append(body[last:])
body = "".join(kept)
if not edges:
    fail("no slot edge flip-flops in fcv_slice")

declared = set()


def to_input(match):
    if match.group(1) not in register_outputs:
        return match.group(0)
    declared.add(match.group(1))
    return f" input {match.group(1)} ;"


body = re.sub(r"^\s*wire (\\\S+|\S+)\s*;", to_input, body, flags=re.M)
if declared != register_outputs:
    fail(f"{len(register_outputs - declared)} register outputs have no wire declaration")

# ---------------------------------------------------------------- miter
# A bit is wrong when its slot activates and its next value differs from
# the pending record bit. The pending register is read at its inverting
# output, so the bit is wrong where D equals that output.
terms = []
for (raster, slot, side, bit), data in edges:
    if (raster, slot) not in activate or (raster, slot, side, bit) not in pending:
        fail(f"no activate or pending register for {raster} slot {slot} {side} edge bit {bit}")
    terms.append(f"(~{activate[(raster, slot)]} & ({data} ~^ {pending[(raster, slot, side, bit)]} ))")

ports = ", ".join(f"{net} " for net in sorted(register_outputs))
body = body.replace("module fcv_slice (", f"module fcv_slice_edge_load (load_wrong, {ports}, ", 1)
body = body.replace("endmodule", " output load_wrong;\n assign load_wrong = |{\n  "
                    + ",\n  ".join(terms) + "};\nendmodule\n")
(work / "edge_load.v").write_text(body)

# ---------------------------------------------------------------- proof
script = work / "edge_load.ys"
script.write_text("read_verilog cells_comb.v\n"
                  "read_verilog edge_load.v\n"
                  "hierarchy -check -top fcv_slice_edge_load\n"
                  "flatten\n"
                  "sat -prove load_wrong 0 -show-ports\n")
result = subprocess.run(["yosys", "-q", "-l", "edge_load.log", "edge_load.ys"], cwd=work,
                        capture_output=True, text=True)
log = (work / "edge_load.log").read_text() if (work / "edge_load.log").exists() else ""
if "SAT proof finished - model found: FAIL" in log:
    fail(f"an edge flip-flop loads something other than its pending record, see {work}/edge_load.log")
if result.returncode != 0 or "SAT proof finished - no model found: SUCCESS" not in log:
    fail(f"yosys exit {result.returncode} without a proof, see {work}/edge_load.log")

print(f"EDGE-LOAD PASS {len(edges)} slot edge flip-flops load their pending record bit "
      f"when their slot activates, whatever every other register holds")
