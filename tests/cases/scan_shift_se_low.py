#!/usr/bin/env python3
# ============================================================================
# scan_shift_se_low.py    ties SE low on one mid-chain flip-flop
# ============================================================================

# The chain stays whole as a structure, but the flip-flop takes D in shift,
# so only a simulation of the shift can see the break.

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Tie SE of one scan flip-flop to 0")
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--chains", required=True, type=Path)
parser.add_argument("--chain", type=int, default=1)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

flops = [line.split()[1] for line in args.chains.read_text().splitlines()
         if line.split()[0] == str(args.chain)]
if not flops:
    sys.exit(f"no chain {args.chain} in {args.chains}")
name = re.sub(r"\\(.)", r"\1", flops[len(flops) // 2])

text = args.netlist.read_text()
start = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
if not start:
    sys.exit(f"{name} is not in {args.netlist}")
end = text.index(";", start.end())
statement, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start.end():end])
if count != 1:
    sys.exit(f"{name} has {count} SE pins")

args.out.write_text(text[:start.end()] + statement + text[end:])
print(f"SE of {name} (chain {args.chain}, stage {len(flops) // 2 + 1} of {len(flops)}) tied low")
