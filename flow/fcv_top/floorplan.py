#!/usr/bin/env python3
# ============================================================================
# floorplan.py    slice rows, spine, head and bumps of fcv_top
# ============================================================================

import argparse
import json
import math
import os
import re

# ---------------------------------------------------------------- grid
# Slice origins step by the least common multiple of the site width and the
# M5 track pitch, so every slice sits on the rows and its pins on tracks.
DBU = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
M5_PITCH = 48
MACRO_STEP_X = math.lcm(SITE_WIDTH, M5_PITCH)

# ---------------------------------------------------------------- margins
CORE_MARGIN = 2160
MIN_CHANNEL = 4320
HALO_X = 2160
HALO_Y = 1080
HEAD_MIN_WIDTH = 12960

# ---------------------------------------------------------------- own logic
FLOP_AREA = 0.36
SCAN_SWAP_GROWTH = 1.35 * 0.27 - 1.08 * 0.27
LOGIC_PER_FLOP = 0.30
TARGET_UTILIZATION = 0.55
# The spine is sized for its wiring as well as its cells. At 0.55 it was
# 15.9 um high and its global route overflowed on the horizontal layers, even
# without the clock non-default rules (top-g3, runs/top_route.rst). Every
# bus between the columns and the report buffers' gated clocks, which span
# their column, run along it.
SPINE_UTILIZATION = 0.33
COLUMN_BITS = 2 * 16 * 40 + 2 * 2 * 98 + 2 * 42
HEAD_BITS = 2 * 2 * 98 + 2 * 42 + 2 * 9 * 32 + 150

# ---------------------------------------------------------------- pins
PIN_STEP = 96
TOP_PIN_COUNT = 341

# ---------------------------------------------------------------- bumps
# The requirements' bump pitch is the centre-to-centre pitch of the whole
# array, whatever rail a bump carries (specification, section 10).
BUMP_PITCH = 50000
PAD_SIZE = 16000
STRAPS_PER_BUMP = 9
TYPICAL_SUPPLY = 0.70


def snap(value, step, up=False):
    if up:
        return int(math.ceil(value / step)) * step
    return int(value // step) * step


def read_slice_lef(path):
    text = open(path).read()
    size = re.search(r"MACRO\s+fcv_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not size:
        raise SystemExit(f"{path}: no SIZE for MACRO fcv_slice")
    signal_pins = len(re.findall(r"USE\s+(?:SIGNAL|CLOCK)\s*;", text))
    return round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU), signal_pins


def read_slice_lib_area(path):
    found = re.search(r"cell\s*\(\s*\"?fcv_slice\"?\s*\)\s*\{.*?\barea\s*:\s*([\d.]+)", open(path).read(), re.S)
    if not found:
        raise SystemExit(f"{path}: no area for cell fcv_slice")
    return float(found.group(1))


def read_own_area(stat_path, slice_lib_area):
    # Yosys counts the eight black-box slices at their Liberty area, so it is
    # taken off. Every DFFHQN later becomes an SDFH, which is a quarter wider.
    text = open(stat_path).read()
    found = re.findall(r"Chip area for (?:top )?module '\\?fcv_top':\s*([\d.]+)", text)
    if not found:
        raise SystemExit(f"{stat_path}: no chip area for fcv_top")
    flops = sum(int(count) for count in re.findall(r"^\s*(\d+)\s+\S+\s+DFFHQN\w+", text, re.M))
    return float(found[-1]) - 8 * slice_lib_area + flops * SCAN_SWAP_GROWTH


def bump_sites(extent):
    count = (extent - PAD_SIZE - CORE_MARGIN) // BUMP_PITCH + 1
    first = (extent - (count - 1) * BUMP_PITCH) // 2
    return [first + i * BUMP_PITCH for i in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-lib", default="")
    parser.add_argument("--synth-stat", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # slice abstract
    slice_width, slice_height, slice_pins = read_slice_lef(args.slice_lef)

    # own logic split between spine columns and head
    flops = 4 * COLUMN_BITS + HEAD_BITS
    estimate_area = flops * (FLOP_AREA + LOGIC_PER_FLOP)
    if args.synth_stat:
        own_area = read_own_area(args.synth_stat, read_slice_lib_area(args.slice_lib))
    else:
        own_area = estimate_area
    column_area = own_area * COLUMN_BITS / flops
    head_area = own_area * HEAD_BITS / flops

    # spine between the rows
    column_pitch = snap(slice_width + MIN_CHANNEL, MACRO_STEP_X, up=True)
    channel = column_pitch - slice_width
    spine_rows = column_area / SPINE_UTILIZATION / (column_pitch / DBU) / (ROW_HEIGHT / DBU)
    spine_height = snap(spine_rows * ROW_HEIGHT + 2 * HALO_Y, ROW_HEIGHT, up=True)

    # head at the west end
    core_height = 2 * slice_height + spine_height
    head_width = head_area / TARGET_UTILIZATION / (core_height / DBU) * DBU + HALO_X
    head_width = snap(max(head_width, HEAD_MIN_WIDTH), MACRO_STEP_X, up=True)

    # die
    core_width = head_width + 3 * column_pitch + slice_width + HALO_X
    core_width = snap(core_width, MACRO_STEP_X, up=True)
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN

    # slices: lower row R0 with pins up, upper row MX with pins down
    slices = []
    for k in range(8):
        column = k % 4
        x = CORE_MARGIN + head_width + column * column_pitch
        if k < 4:
            y, orientation = CORE_MARGIN, "R0"
        else:
            y, orientation = CORE_MARGIN + slice_height + spine_height, "MX"
        slices.append({"name": f"u_slice_{k}", "column": column, "x": x, "y": y,
                       "orientation": orientation})
    spine = [CORE_MARGIN + head_width, CORE_MARGIN + slice_height,
             CORE_MARGIN + core_width, CORE_MARGIN + slice_height + spine_height]
    head = [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + head_width, CORE_MARGIN + core_height]

    # west pin window centred on the spine
    spine_centre = (spine[1] + spine[3]) // 2
    pin_span = TOP_PIN_COUNT * PIN_STEP
    pin_window = [max(CORE_MARGIN, spine_centre - pin_span // 2),
                  min(die_height - CORE_MARGIN, spine_centre + pin_span // 2)]

    # bumps: one square array at BUMP_PITCH, centred on the die, with the
    # rails alternating along both axes, VDD in the lower left corner
    columns_x = bump_sites(die_width)
    rows_y = bump_sites(die_height)
    bumps = {"VDD": [], "VSS": []}
    for i, x in enumerate(columns_x):
        for j, y in enumerate(rows_y):
            bumps["VSS" if (i + j) % 2 else "VDD"].append([x, y])

    # mesh phase. The array's pitch is a whole number of strap pitches, so
    # every bump has the same offset from the mesh. Every bump centre lies
    # a quarter strap pitch from a VDD strap and from a VSS strap, so each
    # pad covers as many straps of its own rail whichever rail it carries.
    strap_pitch = BUMP_PITCH / STRAPS_PER_BUMP
    phase = {"x": (columns_x[0] - strap_pitch / 4) % strap_pitch,
             "y": (rows_y[0] - strap_pitch / 4) % strap_pitch}

    floorplan = {
        "die": [0, 0, die_width, die_height],
        "core": [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height],
        "slice_size": [slice_width, slice_height],
        "slice_pins": slice_pins,
        "slices": slices,
        "spine": spine,
        "head": head,
        "channel": channel,
        "halo": [HALO_X, HALO_Y],
        "pin_window": pin_window,
        "bumps": bumps,
        "pad_size": PAD_SIZE,
        "strap_pitch": strap_pitch,
        "strap_phase": phase,
        "own_area_um2": round(own_area, 1),
        "own_area_source": args.synth_stat or "estimate",
        "spine_column_area_um2": round(column_area, 1),
        "head_area_um2": round(head_area, 1),
    }

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(floorplan, out, indent=1)

    um = lambda value: f"{value / DBU:.3f}"
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write(f"export DIE_AREA  = 0 0 {um(die_width)} {um(die_height)}\n")
        out.write("export CORE_AREA = " + " ".join(um(v) for v in floorplan["core"]) + "\n")
        out.write("export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:* -exclude right:*"
                  f" -exclude left:0-{um(pin_window[0])}"
                  f" -exclude left:{um(pin_window[1])}-{um(die_height)}\n")

    with open(os.path.join(args.out, "floorplan.tcl"), "w") as out:
        for item in slices:
            out.write(f"set ::slice_place({item['name']}) "
                      f"{{{um(item['x'])} {um(item['y'])} {item['orientation']}}}\n")
        out.write(f"set ::pad_size {um(PAD_SIZE)}\n")
        out.write(f"set ::mesh_pitch {strap_pitch / DBU:.4f}\n")
        out.write(f"set ::mesh_phase_x {phase['x'] / DBU:.4f}\n")
        out.write(f"set ::mesh_phase_y {phase['y'] / DBU:.4f}\n")
        for net, points in bumps.items():
            out.write(f"set ::bumps({net}) {{" + " ".join(f"{{{um(x)} {um(y)}}}" for x, y in points) + "}\n")

    for net, volts in (("VDD", TYPICAL_SUPPLY), ("VSS", 0.0)):
        with open(os.path.join(args.out, f"bumps_{net}.vsrc"), "w") as out:
            for x, y in bumps[net]:
                out.write(f"{um(x)}, {um(y)}, {um(PAD_SIZE)}, {volts}\n")

    print(f"die {um(die_width)} x {um(die_height)} um, core {um(core_width)} x {um(core_height)} um")
    print(f"head {um(head_width)} um wide, spine {um(spine_height)} um high, channels {um(channel)} um")
    print(f"own logic {own_area:.0f} um2 ({floorplan['own_area_source']}), "
          f"{column_area:.0f} um2 a column, {head_area:.0f} um2 in the head")
    print(f"bumps {len(bumps['VDD'])} VDD, {len(bumps['VSS'])} VSS")


if __name__ == "__main__":
    main()
