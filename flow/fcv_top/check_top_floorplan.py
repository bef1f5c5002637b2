# ============================================================================
# check_top_floorplan.py    fcv_top placement against its floorplan targets
# ============================================================================

import argparse
import itertools
import json
import math
import os
import re
import sys

import odb

MAX_CHANNEL_UM   = 10.0
TOP_SIGNAL_LAYER = "M7"
M5_TRACK_OFFSET  = 12
M5_TRACK_PITCH   = 48
SLVT_SHARE_MAX   = 35.0
SLICE_CHAINS     = 4
OWN_CHAINS       = {8: "clk", 9: "pclk"}
PASS_THROUGH     = ("BUF", "HB")
UNCHAINED        = ("DFFASRHQN",)
NOT_LOGIC        = ("TAPCELL", "FILLER", "DECAP")
BUMP_PITCH_UM    = 50.0
PLAN_UNITS       = 1000

failures = []


def check(name, ok, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""))
    if not ok:
        failures.append(name)


def config_value(path, key):
    for line in open(path):
        found = re.match(rf"\s*export\s+{key}\s*\??=\s*(.+)", line)
        if found:
            return found.group(1).strip()
    return None


# ---------------------------------------------------------------- scan tracing
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net):
    """The port behind a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        output = driver(net)
        if output is None:
            return None
        inst = output.getInst()
        name = inst.getMaster().getName()
        if name.startswith(PASS_THROUGH) or name.startswith("INV"):
            net = inst.findITerm("A").getNet()
        elif name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def scan_loads(net):
    """SI pins, slice scan inputs and output ports fed by a net, through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        found += [("port", bterm.getName()) for bterm in current.getBTerms()
                  if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
                found.append(("slice", (inst, pin)))
            elif inst.getMaster().getName().startswith(PASS_THROUGH):
                pending.append(inst.findITerm("Y").getNet())
    return found


# ---------------------------------------------------------------- spare flip-flops
# A spare flip-flop stays off the chains, since its clock is tied and it
# cannot shift. It counts as a spare only when its name starts with spare_,
# every input is on a tie cell's net and its output is open. Any other
# register must be on a chain, and so must a spare that a change has taken
# into use, which it shows by a clock pin on a clock net.
def tied(iterm):
    net = iterm.getNet()
    output = driver(net) if net is not None else None
    return output is not None and output.getInst().getMaster().getName().startswith(("TIELO", "TIEHI"))


def is_spare_flop(inst):
    if not inst.getName().startswith("spare_"):
        return False
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isInputSignal() and not tied(iterm):
            return False
        if iterm.isOutputSignal() and iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 1:
            return False
    return True


def check_scan_cells(flops):
    """Before stitching: the scan enable and the clock of each own scan cell."""
    cells = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
    enables = [inst.getName() for inst in cells if source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    check("scan enables from scan_en", not enables, f"{len(enables)} are not, first {enables[:1]}")
    clocks = {}
    for inst in cells:
        port = source_port(inst.findITerm("CLK").getNet())
        clocks[port] = clocks.get(port, 0) + 1
    check("scan cells clocked from clk or pclk", set(clocks) <= set(OWN_CHAINS.values()),
          ", ".join(f"{port} {count}" for port, count in sorted(clocks.items(), key=str)))


def check_chains(block, stage):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG")]
    spares = {inst.getName() for inst in flops if is_spare_flop(inst)}
    taken = {inst.getName() for inst in flops if inst.getName().startswith("spare_")
             and inst.getName() not in spares and not tied(inst.findITerm("CLK"))}
    loose = [inst.getName() for inst in flops
             if inst.getName().startswith("spare_") and inst.getName() not in spares | taken]
    check("spare flip-flops tied off", not loose, f"{len(spares)} off the chains, {len(taken)} taken into use, "
          f"{len(loose)} neither" + (f", first {loose[0]}" if loose else ""))
    flops = [inst for inst in flops if inst.getName() not in spares]
    plain = [inst.getName() for inst in flops
             if not inst.getMaster().getName().startswith(("SDFH",) + UNCHAINED)]
    check("own registers are scan cells", not plain, f"{len(plain)} are not, first {plain[:1]}")
    exempt = [inst.getName() for inst in flops if inst.getMaster().getName().startswith(UNCHAINED)]
    print(f"unchained asynchronous reset flip-flops: {len(exempt)}")

    # The own chains are stitched after global placement
    if stage == "floorplan":
        check_scan_cells(flops)
        for chain in OWN_CHAINS:
            ports = [f"scan_in[{chain}]", f"scan_out[{chain}]"]
            missing = [port for port in ports if block.findBTerm(port) is None]
            check(f"chain {chain} ports", not missing, f"missing {missing}" if missing else " ".join(ports))

    seen = set()
    for chain in range(10):
        if stage == "floorplan" and chain in OWN_CHAINS:
            continue
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            check(f"chain {chain}", False, "no scan_in port or net")
            continue
        net = port.getNet()
        length, clocks, last, steps = 0, set(), None, []
        ok = True
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                check(f"chain {chain}", False, f"branches or breaks after {length} cells ({len(loads)} loads)")
                ok = False
                break
            kind, target = loads[0]
            if kind == "port":
                ok = target == f"scan_out[{chain}]"
                if not ok:
                    check(f"chain {chain}", False, f"ends at {target}")
                break
            if kind == "slice":
                inst, pin = target
                steps.append(f"{inst.getName()}/{pin}")
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                net = inst.findITerm(f"scan_out[{index}]").getNet()
                clocks.add(source_port(inst.findITerm("clk").getNet()))
                continue
            if target.getName() in seen:
                check(f"chain {chain}", False, f"meets {target.getName()} a second time")
                ok = False
                break
            seen.add(target.getName())
            length += 1
            last = target
            clocks.add(source_port(target.findITerm("CLK").getNet()))
            if source_port(target.findITerm("SE").getNet()) != "scan_en":
                check(f"chain {chain}", False, f"{target.getName()} SE is not driven from scan_en")
                ok = False
            net = target.findITerm("QN").getNet()
        if not ok:
            continue
        if chain in OWN_CHAINS:
            check(f"chain {chain} clock", clocks == {OWN_CHAINS[chain]}, f"{length} cells, clocks {sorted(map(str, clocks))}")
            check(f"chain {chain} end", last is not None and "sync_stage_1" not in last.getName(),
                  "last cell " + (last.getName() if last is not None else "none"))
        else:
            expected = [f"u_slice_{chain}/scan_in[{j}]" for j in range(SLICE_CHAINS)]
            check(f"chain {chain} through u_slice_{chain}", steps == expected and length == 0 and clocks == {"clk"},
                  f"{' '.join(steps)}; {length} own cells")
    if stage == "floorplan":
        return
    unchained = len(flops) - len(exempt) - len(seen)
    check("every scan cell on a chain", unchained == 0, f"{unchained} off the chains")


def check_threshold_mix(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(NOT_LOGIC)]
    share = {flavour: 100.0 * sum(name.endswith(f"_ASAP7_75t_{flavour}") for name in cells) / len(cells)
             for flavour in ("L", "R", "SL")}
    check("SLVT share", share["SL"] <= SLVT_SHARE_MAX,
          ", ".join(f"{flavour}VT {value:.1f}%" for flavour, value in share.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    parser.add_argument("--damage", help="Python run on the block first, for the bad inputs")
    args = parser.parse_args()

    check("database", os.path.isfile(args.odb), args.odb)
    if failures:
        return
    plan = json.load(open(args.floorplan))
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if args.damage:
        exec(open(args.damage).read(), {"block": block, "odb": odb, "plan": plan})

    # A floorplan with its pins placed has its own chains unstitched and its
    # cells only roughly placed, so those targets wait for the placed check.
    if args.stage == "floorplan":
        print("not checked before placement: order and ends of chains 8 and 9, "
              "cells over the slices, utilization and threshold mix after repair")
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # ---------------------------------------------------------------- slices
    slices = {inst.getName(): inst for inst in block.getInsts()
              if inst.getMaster().getName() == "fcv_slice"}
    names = [f"u_slice_{k}" for k in range(8)]
    check("slices", sorted(slices) == names, f"found {sorted(slices)}")
    if sorted(slices) != names:
        return

    boxes = {name: slices[name].getBBox() for name in names}
    for k, name in enumerate(names):
        inst = slices[name]
        expected = "R0" if k < 4 else "MX"
        check(f"{name} placed fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              inst.getPlacementStatus())
        check(f"{name} orientation", inst.getOrient() == expected,
              f"{inst.getOrient()}, expected {expected}")
        box = boxes[name]
        check(f"{name} on placement grid",
              (box.xMin() - core.xMin()) % 54 == 0 and (box.yMin() - core.yMin()) % 270 == 0,
              f"origin {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")

    # column k mod 4, west to east, both rows aligned
    for column in range(4):
        lower, upper = boxes[names[column]], boxes[names[column + 4]]
        check(f"column {column} aligned", lower.xMin() == upper.xMin(),
              f"{lower.xMin() / dbu:.3f} and {upper.xMin() / dbu:.3f}")
    order = [boxes[names[c]].xMin() for c in range(4)]
    check("columns west to east", order == sorted(order) and len(set(order)) == 4)

    # pin edges face the spine
    lower_top = {boxes[n].yMax() for n in names[:4]}
    upper_bottom = {boxes[n].yMin() for n in names[4:]}
    check("rows level", len(lower_top) == 1 and len(upper_bottom) == 1)
    spine = (min(upper_bottom) - max(lower_top)) / dbu
    check("spine between rows", spine > 0, f"{spine:.3f} um")
    for name in names:
        inst = slices[name]
        pin_y = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                pin_y.append(y)
        box = boxes[name]
        facing = box.yMax() if name in names[:4] else box.yMin()
        check(f"{name} pins face the spine",
              bool(pin_y) and max(abs(y - facing) for y in pin_y) <= dbu,
              f"{len(pin_y)} pins")

    # channels
    for column in range(3):
        gap = (boxes[names[column + 1]].xMin() - boxes[names[column]].xMax()) / dbu
        check(f"channel {column}-{column + 1}", 0 <= gap <= MAX_CHANNEL_UM, f"{gap:.3f} um")

    # slice pins on M5 tracks
    off_track = 0
    for name in names:
        for iterm in slices[name].getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            centre = (box.xMin() + box.xMax()) // 2
            if (centre - M5_TRACK_OFFSET) % M5_TRACK_PITCH:
                off_track += 1
    check("slice pins on M5 tracks", off_track == 0, f"{off_track} off track")

    # ---------------------------------------------------------------- keep-outs
    def overlaps(first, second):
        return first.xMin() < second.xMax() and first.xMax() > second.xMin() \
            and first.yMin() < second.yMax() and first.yMax() > second.yMin()

    covered = sum(any(overlaps(row.getBBox(), box) for box in boxes.values()) for row in block.getRows())
    check("no row over a slice", covered == 0, f"{covered} rows")
    if args.stage == "placed":
        intruders = sum(any(overlaps(inst.getBBox(), box) for box in boxes.values())
                        for inst in block.getInsts()
                        if not inst.getMaster().isBlock() and inst.isPlaced())
        check("no cell over a slice", intruders == 0, f"{intruders} cells")

    # ---------------------------------------------------------------- top pins
    top_layer = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    unplaced, off_west, too_high, signals = 0, 0, 0, 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        signals += 1
        if not bterm.getBPins():
            unplaced += 1
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                unplaced += 1
            for box in bpin.getBoxes():
                if box.xMin() != die.xMin():
                    off_west += 1
                if box.getTechLayer().getRoutingLevel() > top_layer:
                    too_high += 1
    check("top signal pins placed", signals > 0 and unplaced == 0, f"{signals} pins, {unplaced} unplaced")
    check("top signal pins on west edge", off_west == 0, f"{off_west} elsewhere")
    check("top signal pins up to M7", too_high == 0, f"{too_high} above")

    # ---------------------------------------------------------------- bumps
    # The requirements' pitch holds between any two bumps, whatever their
    # rails, and the bumps nearest each one carry the other rail.
    # Distances are compared squared in the plan's integer units, exactly.
    sites = [(net, x / PLAN_UNITS, y / PLAN_UNITS) for net, points in plan["bumps"].items() for x, y in points]
    pairs = [(math.hypot(a[1] - b[1], a[2] - b[2]), a, b) for a, b in itertools.combinations(sites, 2)]
    closest = min(pairs, key=lambda pair: pair[0]) if pairs else None
    squared = min((round((a[1] - b[1]) * PLAN_UNITS) ** 2 + round((a[2] - b[2]) * PLAN_UNITS) ** 2
                   for _, a, b in pairs), default=0)
    check("bump pitch", closest is not None and squared >= round(BUMP_PITCH_UM * PLAN_UNITS) ** 2,
          "no bumps" if closest is None else
          f"{len(sites)} bumps, closest {closest[0]:.3f} um apart ({closest[1][0]} at "
          f"{closest[1][1]:.3f} {closest[1][2]:.3f}, {closest[2][0]} at "
          f"{closest[2][1]:.3f} {closest[2][2]:.3f}), at least {BUMP_PITCH_UM:.0f} um")
    same_rail = [pair for pair in pairs if closest and pair[0] < closest[0] + 0.001 and pair[1][0] == pair[2][0]]
    check("bump rails alternate", bool(sites) and not same_rail,
          f"{len(same_rail)} nearest pairs on one rail")

    # Each bump has one pin on M9, inside its pad
    # Pads are compared in database units, exactly
    to_db = lambda value: round(value * dbu / PLAN_UNITS)
    half = to_db(plan["pad_size"]) // 2
    for net, bumps in plan["bumps"].items():
        bterm = block.findBTerm(net)
        pins = [] if bterm is None else list(bterm.getBPins())
        layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
        check(f"{net} bump pins", len(pins) == len(bumps) and layers == {"M9"},
              f"{len(pins)} pins on {sorted(layers)}, {len(bumps)} bumps")
        unmatched = [(to_db(x), to_db(y)) for x, y in bumps]
        for pin in pins:
            for x, y in unmatched:
                if pin.getBoxes() and all(x - half <= box.xMin() and box.xMax() <= x + half and
                                          y - half <= box.yMin() and box.yMax() <= y + half
                                          for box in pin.getBoxes()):
                    unmatched.remove((x, y))
                    break
        check(f"{net} bump pins on the pads", len(pins) == len(bumps) and not unmatched,
              f"{len(unmatched)} of {len(bumps)} pads without a pin inside")

    # ---------------------------------------------------------------- settings
    check("routing layer setting", config_value(args.config, "MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
          f"MAX_ROUTING_LAYER {config_value(args.config, 'MAX_ROUTING_LAYER')}")

    # ---------------------------------------------------------------- utilization
    density = float(config_value(args.config, "PLACE_DENSITY"))
    macro_area = sum(box.getDX() * box.getDY() for box in boxes.values())
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts()
                    if not inst.getMaster().isBlock()
                    and not inst.getMaster().getName().startswith(NOT_LOGIC))
    free_area = core.dx() * core.dy() - macro_area
    utilization = cell_area / free_area
    check("utilization", utilization <= density,
          f"{utilization * 100:.1f}% of the area outside the slices, density target {density * 100:.0f}%")

    # ---------------------------------------------------------------- scan and threshold mix
    check_chains(block, args.stage)
    check_threshold_mix(block)

    die_um = (die.dx() / dbu, die.dy() / dbu)
    print(f"die {die_um[0]:.3f} x {die_um[1]:.3f} um, spine {spine:.3f} um")


if __name__ == "__main__":
    main()
    if failures:
        print(f"check_top_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_top_floorplan: all passed")
