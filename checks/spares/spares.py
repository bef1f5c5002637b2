# ============================================================================
# spares.py    spare cell placement, ties, reach and count
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb

REACH_UM         = 35.0
SLICE_CELLS_MAX  = 28000
BLOCK_CELLS_MAX  = 252000
SLICES           = 8
NOT_LOGIC        = ("TAPCELL", "FILLER", "DECAP")
TIE_CELLS        = ("TIELO", "TIEHI")
SPARE_NAME       = re.compile(r"^spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$")

failures = []


def check(name, ok, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""))
    if not ok:
        failures.append(name)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def placed_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(NOT_LOGIC)]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# ---------------------------------------------------------------- ties and open outputs
def tie_problems(spares):
    problems = []
    for inst in spares:
        master = inst.getMaster().getName()
        cluster = SPARE_NAME.match(inst.getName()).group(1)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if iterm.isOutputSignal() and master.startswith(TIE_CELLS):
                if net is None or not net.isDoNotTouch():
                    problems.append(f"{pin} drives no dont_touch net")
            elif iterm.isOutputSignal():
                if net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                    problems.append(f"{pin} is not open")
            elif iterm.isInputSignal():
                drivers = [] if net is None else [other.getInst() for other in net.getITerms()
                                                  if other.isOutputSignal()]
                if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith(TIE_CELLS) \
                        or not drivers[0].getName().startswith(f"spare_{cluster}_"):
                    problems.append(f"{pin} is not tied in its cluster")
                elif not net.isDoNotTouch():
                    problems.append(f"{pin} is on a net without dont_touch")
    return problems


# ---------------------------------------------------------------- taken spares
def read_taken(path):
    """Spare names from the first column of a change's spare report."""
    names = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "spare":
            continue
        if not SPARE_NAME.match(fields[0]):
            raise SystemExit(f"spares: {path}: '{line.strip()}' names no spare")
        names.append(fields[0])
    return names


def unused(inst):
    """A taken spare whose output drives nothing."""
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            net = iterm.getNet()
            return net is None or (len(net.getITerms()) < 2 and not net.getBTerms())
    return True


# ---------------------------------------------------------------- overlaps
def overlaps(block, spares, row_height):
    """Pairs of a spare and any other placed instance whose boxes overlap."""
    by_row = defaultdict(list)
    for inst in block.getInsts():
        if not inst.isPlaced() or inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for row in range(box.yMin() // row_height, (box.yMax() - 1) // row_height + 1):
            by_row[row].append(inst)
    found = set()
    for spare in spares:
        box = spare.getBBox()
        for row in range(box.yMin() // row_height, (box.yMax() - 1) // row_height + 1):
            for other in by_row[row]:
                if other.getName() == spare.getName():
                    continue
                other_box = other.getBBox()
                if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() \
                        and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                    found.add(tuple(sorted((spare.getName(), other.getName()))))
    return sorted(found)


# ---------------------------------------------------------------- reach
def reach(functional, spares_by_type, micron):
    """Farthest functional cell from the nearest spare of each type, in um."""
    cells = [centre(inst) for inst in functional]
    result = {}
    for kind, members in sorted(spares_by_type.items()):
        points = [centre(inst) for inst in members]
        worst, where = 0, None
        for x, y in cells:
            nearest = min(abs(x - px) + abs(y - py) for px, py in points)
            if nearest > worst:
                worst, where = nearest, (x, y)
        result[kind] = (worst / micron, where)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--slice-db", help="the slice's layout, for the block's cell count")
    parser.add_argument("--damage", help="Python run on the block first, for the bad inputs")
    parser.add_argument("--taken", help="spare report of a metal-only change: the spares that it took")
    args = parser.parse_args()

    for path in [args.db] + ([args.slice_db] if args.level == "top" else []):
        check("database", path is not None and os.path.isfile(path), str(path))
    if failures:
        return
    block = read_block(args.db)
    if args.damage:
        exec(open(args.damage).read(), {"block": block, "odb": odb})
    micron = block.getDbUnitsPerMicron()
    row_height = block.getRows()[0].getSite().getHeight()

    cells = placed_cells(block)
    spares = [inst for inst in cells if inst.getName().startswith("spare_")]
    functional = [inst for inst in cells if not inst.getName().startswith("spare_")]
    check("spares present", bool(spares), f"{len(spares)} spare cells")
    if not spares:
        return

    # ---------------------------------------------------------------- names and clusters
    unnamed = [inst.getName() for inst in spares if not SPARE_NAME.match(inst.getName())]
    check("spare names", not unnamed, f"{len(unnamed)} unreadable, first {unnamed[:1]}")
    if unnamed:
        return
    clusters = defaultdict(Counter)
    spares_by_type = defaultdict(list)
    for inst in spares:
        cluster, kind, _ = SPARE_NAME.match(inst.getName()).groups()
        clusters[cluster][(kind, inst.getMaster().getName())] += 1
        spares_by_type[kind].append(inst)
    contents = Counter(frozenset(content.items()) for content in clusters.values())
    check("every cluster holds the same cells", len(contents) == 1,
          f"{len(clusters)} clusters, {len(contents)} different contents")

    # ---------------------------------------------------------------- placement
    loose = [inst.getName() for inst in spares
             if not inst.isPlaced() or inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    check("spares placed and fixed", not loose, f"{len(loose)} not FIRM or LOCKED, first {loose[:1]}")
    touchable = [inst.getName() for inst in spares if not inst.isDoNotTouch()]
    check("spares dont_touch", not touchable, f"{len(touchable)} without, first {touchable[:1]}")
    # A change names the spares that it took. They must be in use, and every
    # other spare must still be free.
    taken = set()
    if args.taken:
        check("taken spare list", os.path.isfile(args.taken), args.taken)
        if not os.path.isfile(args.taken):
            return
        taken = set(read_taken(args.taken))
        by_name = {inst.getName(): inst for inst in spares}
        missing = sorted(name for name in taken if name not in by_name)
        idle = sorted(name for name in taken if name in by_name and unused(by_name[name]))
        check("taken spares exist and drive a load", bool(taken) and not missing and not idle,
              f"{len(taken)} taken, {len(missing)} missing, {len(idle)} unused, first {(missing + idle)[:1]}")
    problems = tie_problems([inst for inst in spares if inst.getName() not in taken])
    check("inputs tied in the cluster, outputs open", not problems,
          f"{len(problems)} problems, first {problems[:1]}")
    clashes = overlaps(block, spares, row_height)
    check("no spare overlaps another cell", not clashes, f"{len(clashes)} overlaps, first {clashes[:1]}")

    # ---------------------------------------------------------------- reach
    print(f"{'type':<8}{'master':<24}{'count':>6}{'farthest cell um':>18}")
    for kind, (worst, where) in reach(functional, spares_by_type, micron).items():
        master = spares_by_type[kind][0].getMaster().getName()
        print(f"{kind:<8}{master:<24}{len(spares_by_type[kind]):>6}{worst:>18.1f}")
        place = "" if where is None else f" at ({where[0] / micron:.1f}, {where[1] / micron:.1f}) um"
        check(f"reach {kind}", worst <= REACH_UM, f"{worst:.1f} um, limit {REACH_UM} um{place}")

    if taken:
        free_by_type = defaultdict(list)
        for inst in spares:
            if inst.getName() not in taken:
                free_by_type[SPARE_NAME.match(inst.getName()).group(2)].append(inst)
        for kind, (worst, where) in reach(functional, free_by_type, micron).items():
            print(f"free {kind:<8}{len(free_by_type[kind]):>6} farthest cell {worst:.1f} um")

    # ---------------------------------------------------------------- count
    share = 100.0 * len(spares) / len(cells)
    print(f"{block.getName()}: {len(spares)} spares in {len(clusters)} clusters, "
          f"{len(cells)} placed cells, spares {share:.2f}%")
    if args.level == "slice":
        check("slice placed cells", len(cells) <= SLICE_CELLS_MAX, f"{len(cells)}, limit {SLICE_CELLS_MAX}")
    else:
        slice_cells = placed_cells(read_block(args.slice_db))
        slice_spares = sum(inst.getName().startswith("spare_") for inst in slice_cells)
        total = SLICES * len(slice_cells) + len(cells)
        check("block placed cells", total <= BLOCK_CELLS_MAX,
              f"{SLICES} x {len(slice_cells)} + {len(cells)} = {total}, limit {BLOCK_CELLS_MAX}; "
              f"spares {SLICES} x {slice_spares} + {len(spares)}")


if __name__ == "__main__":
    main()
    if failures:
        print(f"spares: {len(failures)} failed")
        sys.exit(1)
    print("spares: all passed")
