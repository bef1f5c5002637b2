# ============================================================================
# cell_groups.py    Instances of each database by origin
# ============================================================================
# Run with openroad -python: cell_groups.py SYNTH_ODB STAGE_ODB...

import collections
import re
import sys

import odb

# ---------------------------------------------------------------- groups
# The flow names what it inserts; the first match decides. Synthesis names
# start with an underscore or the RTL hierarchy.
NAME_GROUPS = [
    (r"^FILLER_", "filler and decap"),
    (r"^TAP_", "tap"),
    (r"^PHY_EDGE_ROW_", "end cap"),
    (r"^clkbuf_", "clock buffer"),
    (r"^delaybuf_", "clock delay buffer"),
    (r"^clkload\d", "clock dummy load"),
    (r"^hold\d", "hold buffer"),
    (r"^input\d", "input port buffer"),
    (r"^output\d", "output port buffer"),
    (r"^place\d", "placement repair buffer"),
    (r"^(rebuffer|split)\d", "timing repair buffer"),
    (r"^(wire|max_length|max_cap)\d", "wire repair buffer"),
    (r"^(clone|gate_clone)\d", "cloned gate"),
    (r"^scan_out_buffer_", "scan output buffer"),
]


def group(name, master):
    if master.startswith("TIE"):
        return "tie"
    if master.startswith("ICG"):
        return "clock gate"
    for pattern, label in NAME_GROUPS:
        if re.match(pattern, name):
            return label
    if name.startswith(("_", "u_")) or "$" in name:
        return "synthesis logic"
    return "other"


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cells[inst.getName()] = (master.getName(), area)
    return cells


# ---------------------------------------------------------------- count
paths = sys.argv[1:]
if len(paths) < 2:
    sys.exit("usage: cell_groups.py SYNTH_ODB STAGE_ODB...")
stages = [read(path) for path in paths]
labels = [re.sub(r"\.odb$", "", path.split("/")[-1]) for path in paths]
synthesis = stages[0]

counts = []
for cells in stages:
    count = collections.Counter(group(name, master) for name, (master, _) in cells.items())
    counts.append(count)

order = ["synthesis logic", "clock gate", "tie"] + [label for _, label in NAME_GROUPS] + ["other"]
print(f"{'Group':28s}" + "".join(f"{label:>14s}" for label in labels))
for name in order:
    if any(count[name] for count in counts):
        print(f"{name:28s}" + "".join(f"{count[name]:14,d}" for count in counts))
print(f"{'all instances':28s}" + "".join(f"{len(cells):14,d}" for cells in stages))

# Placed cells leave out physical cells, as the sign-off count does
physical = ("filler and decap", "tap", "end cap")
print(f"{'placed cells':28s}" + "".join(
    f"{sum(v for k, v in count.items() if k not in physical):14,d}" for count in counts))

# ---------------------------------------------------------------- last stage
final = stages[-1]
removed = collections.Counter(master for name, (master, _) in synthesis.items() if name not in final)
print(f"\nsynthesis cells gone by {labels[-1]}: {sum(removed.values()):,d}")
for master, count in removed.most_common(8):
    print(f"  {master:28s} {count:6,d}")

print(f"\n{labels[-1]} by group: instances, area um2, masters")
for name in order:
    members = [(master, area) for inst, (master, area) in final.items() if group(inst, master) == name]
    if members:
        masters = collections.Counter(master for master, _ in members)
        top = ", ".join(f"{m} {c}" for m, c in masters.most_common(3))
        print(f"  {name:28s} {len(members):7,d} {sum(a for _, a in members):10.1f}  {top}")

# A resize keeps the name and changes the master. Flip-flops swapped for
# scan cells count only when their drive or threshold changed after that.
def base(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def flavour(master):
    return re.sub(r"^.*_ASAP7_75t_", "", master)


resized = collections.Counter()
for inst, (master, _) in final.items():
    first = next((cells[inst][0] for cells in stages if inst in cells), master)
    swap = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", first)
    if swap:
        first = f"SDFHx{swap.group(1)}_ASAP7_75t_{swap.group(2)}"
    if first == master:
        continue
    kind = "threshold only" if base(first) == base(master) else "drive"
    resized[(group(inst, master), kind)] += 1
print("\nresized since first seen:")
for (name, kind), count in sorted(resized.items()):
    print(f"  {name:28s} {kind:16s} {count:6,d}")
