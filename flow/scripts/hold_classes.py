# ============================================================================
# hold_classes.py    Hold buffers grouped by the pins their chains end on
# ============================================================================
# Run with openroad -python: hold_classes.py ODB [ODB...]

import collections
import re
import sys

import odb

HOLD_NAME = re.compile(r"^hold\d+$")
CLASSES = [
    "input port",
    "scan link",
    "scan link and logic",
    "slice scan input",
    "slice input",
    "register D pin",
    "output port",
    "other logic",
]


def is_hold(inst):
    return inst is not None and HOLD_NAME.match(inst.getName()) is not None


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return ("none", None)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


# ---------------------------------------------------------------- one database
def classify(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    holds = [inst for inst in block.getInsts() if is_hold(inst)]
    if not holds:
        sys.exit(f"hold_classes: no hold buffers (hold<N>) in {path}")

    buffers = collections.Counter()
    chains = collections.Counter()
    origins = collections.Counter()
    for head in holds:
        net = input_net(head)
        if net is None:
            sys.exit(f"hold_classes: {head.getName()} has no input net")
        kind, source = driver_of(net)
        if kind == "pin" and is_hold(source.getInst()):
            continue

        # follow the chain through every further hold buffer
        members = []
        sinks = []
        pending = [head]
        while pending:
            inst = pending.pop()
            members.append(inst)
            out = output_net(inst)
            if out is None:
                sys.exit(f"hold_classes: {inst.getName()} drives no net")
            for bterm in out.getBTerms():
                sinks.append(("port", bterm.getName()))
            for iterm in out.getITerms():
                if iterm.isOutputSignal():
                    continue
                if is_hold(iterm.getInst()):
                    pending.append(iterm.getInst())
                else:
                    sinks.append(("pin", iterm))

        pins = []
        for sink_kind, sink in sinks:
            if sink_kind == "port":
                pins.append("output port")
                continue
            master = sink.getInst().getMaster()
            name = sink.getMTerm().getName()
            if master.isBlock():
                pins.append("slice scan input" if name.startswith("scan_in") else "slice input")
            elif master.getName().startswith(("SDF", "DFF")) and name == "SI":
                pins.append("scan input")
            elif master.getName().startswith(("SDF", "DFF")) and name == "D":
                pins.append("register D pin")
            else:
                pins.append("other logic")

        # an input port buffer counts as its port
        if kind == "port" or re.match(r"^input\d+$", source.getInst().getName()):
            label = "input port"
        elif pins and all(pin == "scan input" for pin in pins):
            label = "scan link"
        elif "scan input" in pins:
            label = "scan link and logic"
        else:
            label = next(c for c in CLASSES if c in pins) if pins else "other logic"
        buffers[label] += len(members)
        chains[label] += 1
        if label == "input port":
            origin = "input port"
        elif source.getInst().getMaster().isBlock():
            origin = "slice output"
        elif source.getInst().getMaster().getName().startswith(("SDF", "DFF")):
            origin = "register output"
        else:
            origin = "logic"
        origins[origin] += len(members)

    counted = sum(buffers.values())
    if counted != len(holds):
        sys.exit(f"hold_classes: {counted} of {len(holds)} hold buffers lie on a chain from a driver")
    return buffers, chains, len(holds), origins


# ---------------------------------------------------------------- table
paths = sys.argv[1:]
if not paths:
    sys.exit("usage: hold_classes.py ODB [ODB...]")
results = [classify(path) for path in paths]
labels = [path.split("/")[-1] for path in paths]
print(f"{'Class of chain end':24s}" + "".join(f"{'buffers':>10s}{'chains':>9s}" for _ in paths))
for label in CLASSES:
    if any(buffers[label] for buffers, _, _, _ in results):
        print(f"{label:24s}" + "".join(f"{buffers[label]:10,d}{chains[label]:9,d}" for buffers, chains, _, _ in results))
print(f"{'all hold buffers':24s}" + "".join(f"{total:10,d}{sum(chains.values()):9,d}" for _, chains, total, _ in results))

print(f"\n{'Driver of chain start':24s}" + "".join(f"{'buffers':>10s}{'':>9s}" for _ in paths))
for origin in ["input port", "slice output", "register output", "logic"]:
    if any(result[3][origin] for result in results):
        print(f"{origin:24s}" + "".join(f"{result[3][origin]:10,d}{'':>9s}" for result in results))
for path in paths:
    print(f"# {path}")
