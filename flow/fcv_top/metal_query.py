#!/usr/bin/env python3
# ============================================================================
# metal_query.py    nets of the ACCESS_ERROR change, found by function
# ============================================================================
"""Finds the nets that the metal-only change of STATUS.ACCESS_ERROR taps.

Each wanted signal is a function of named registers and ports. Every net of
the base netlist whose cone reaches only those leaves is evaluated over all
their values, so a net that matches is proved to carry the signal, or its
inverse. The result is a Tcl file of net names for the ECO script.
"""

import argparse
import gzip
import itertools
import re
import sys

# ---------------------------------------------------------------- wanted signals
# Leaves are input ports and the QN pins of named registers. Every register
# in this netlist is a scan cell with an inverted output only.
LEAVES = {
    "psel":        ("port", "psel"),
    "penable":     ("port", "penable"),
    "pwrite":      ("port", "pwrite"),
    "paddr2":      ("port", "paddr[2]"),
    "paddr3":      ("port", "paddr[3]"),
    "paddr4":      ("port", "paddr[4]"),
    "paddr5":      ("port", "paddr[5]"),
    "paddr6":      ("port", "paddr[6]"),
    "paddr7":      ("port", "paddr[7]"),
    "presetn":     ("port", "presetn"),
    "test_mode":   ("port", "test_mode"),
    "active_n":    ("register", r"u_apb\.active\$"),
    "pready_q_n":  ("register", r"u_apb\.pready_q\$"),
    "pslverr_q_n": ("register", r"u_apb\.pslverr\$"),
    "stage_2_n":   ("register", r"u_apb_reset_sync\.reset_stage_2\$"),
}


def status_word(v):
    return v["paddr2"] & ~(v["paddr3"] | v["paddr4"] | v["paddr5"] | v["paddr6"] | v["paddr7"])


# name: (leaves, function of the leaf values)
SIGNALS = {
    "status_read": (["psel", "active_n", "pwrite", "paddr2", "paddr3", "paddr4", "paddr5", "paddr6", "paddr7"],
                    lambda v: v["psel"] & v["active_n"] & ~v["pwrite"] & status_word(v)),
    "read_start":  (["psel", "active_n", "pwrite"],
                    lambda v: v["psel"] & v["active_n"] & ~v["pwrite"]),
    "status_word": (["paddr2", "paddr3", "paddr4", "paddr5", "paddr6", "paddr7"],
                    status_word),
    "error_done":  (["psel", "penable", "pready_q_n", "pslverr_q_n"],
                    lambda v: v["psel"] & v["penable"] & ~v["pready_q_n"] & ~v["pslverr_q_n"]),
    "complete":    (["psel", "penable", "pready_q_n"],
                    lambda v: v["psel"] & v["penable"] & ~v["pready_q_n"]),
    "pslverr_q":   (["pslverr_q_n"],
                    lambda v: ~v["pslverr_q_n"]),
    "paddr2":      (["paddr2"],
                    lambda v: v["paddr2"]),
    "upper_word":  (["paddr3", "paddr4", "paddr5", "paddr6", "paddr7"],
                    lambda v: v["paddr3"] | v["paddr4"] | v["paddr5"] | v["paddr6"] | v["paddr7"]),
    "pready":      (["test_mode", "presetn", "stage_2_n", "pready_q_n"],
                    lambda v: ~v["pready_q_n"] & ((v["test_mode"] & v["presetn"]) | (~v["test_mode"] & ~v["stage_2_n"]))),
    "reset_n":     (["test_mode", "presetn", "stage_2_n"],
                    lambda v: (v["test_mode"] & v["presetn"]) | (~v["test_mode"] & ~v["stage_2_n"])),
}

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    loads = {}
    instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_re = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for cell, name, body in instance_re.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(pin_re.findall(body))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                if net in drivers:
                    sys.exit(f"metal_query: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not instances:
        sys.exit(f"metal_query: no instances read from {path}")
    return instances, drivers, loads


# ---------------------------------------------------------------- Liberty functions
def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                sequential.add(cell)
                continue
            for pin, function in re.findall(
                    r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*\"([^\"]+)\"",
                    body):
                functions[(cell, pin)] = function
    if not functions:
        sys.exit("metal_query: no cell functions read")
    return functions, sequential


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        sys.exit(f"metal_query: cannot read function {function}")
    return compile(expression, function, "eval")


# ---------------------------------------------------------------- query
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, drivers, loads = read_netlist(args.netlist)
    functions, sequential = read_functions(args.libs)

    leaf_nets = {}
    for leaf, (kind, pattern) in LEAVES.items():
        if kind == "port":
            if pattern not in loads:
                sys.exit(f"metal_query: port {pattern} drives nothing")
            leaf_nets[leaf] = pattern
            continue
        found = [name for name, (cell, pins) in instances.items()
                 if re.match(r"\\?" + pattern, name) and "QN" in pins]
        if len(found) != 1:
            sys.exit(f"metal_query: {len(found)} registers match {pattern}")
        leaf_nets[leaf] = instances[found[0]][1]["QN"]
    net_leaf = {net: leaf for leaf, net in leaf_nets.items()}

    # Support of every net, cut at registers, ports and tie cells. A cone
    # that reaches anything else is marked None and never matches.
    support = {}

    def cone_support(net, depth=0):
        if net in support:
            return support[net]
        if net in net_leaf:
            result = frozenset([net_leaf[net]])
        elif net not in drivers or depth > 40:
            result = None
        else:
            name, pin = drivers[net]
            cell, pins = instances[name]
            if cell in sequential or (cell, pin) not in functions:
                result = None
            else:
                result = frozenset()
                for input_pin, input_net in pins.items():
                    if input_pin == pin or input_pin not in functions[(cell, pin)]:
                        continue
                    if input_pin not in re.findall(r"\w+", functions[(cell, pin)]):
                        continue
                    part = cone_support(input_net, depth + 1)
                    if part is None or len(result | part) > 12:
                        result = None
                        break
                    result = result | part
        support[net] = result
        return result

    for net in list(drivers):
        cone_support(net)

    compiled = {}

    def evaluate(net, values):
        if net in net_leaf:
            return values[net_leaf[net]]
        name, pin = drivers[net]
        cell, pins = instances[name]
        key = (cell, pin)
        if key not in compiled:
            compiled[key] = (to_python(functions[key]), re.findall(r"[A-Za-z_]\w*", functions[key]))
        code, names = compiled[key]
        scope = {input_pin: evaluate(pins[input_pin], values) for input_pin in set(names)}
        return eval(code, {"__builtins__": {}}, scope)

    results = {}
    for signal, (leaves, function) in SIGNALS.items():
        width = 1 << len(leaves)
        mask = (1 << width) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            pattern = 0
            for bit, combination in enumerate(itertools.product((0, 1), repeat=len(leaves))):
                if combination[index]:
                    pattern |= 1 << bit
            values[leaf] = pattern
        for leaf in LEAVES:
            values.setdefault(leaf, 0)
        target = function(values) & mask
        matches = []
        for net, leaf_set in support.items():
            if leaf_set is None or not leaf_set or not leaf_set <= set(leaves):
                continue
            value = evaluate(net, values) & mask
            if value == target:
                matches.append((net, 1))
            elif value == mask ^ target:
                matches.append((net, 0))
        results[signal] = sorted(matches, key=lambda m: (-m[1], len(loads.get(m[0], [])), m[0]))
        print(f"{signal:12s} {len(matches)} nets: " +
              ", ".join(f"{'' if polarity else '!'}{net} ({len(loads.get(net, []))} loads)"
                        for net, polarity in results[signal][:8]))

    with open(args.out, "w") as out:
        out.write("# Generated by flow/fcv_top/metal_query.py from the base netlist\n")
        for leaf, net in sorted(leaf_nets.items()):
            out.write(f"set metal_leaf({leaf}) {{{net}}}\n")
        for signal, matches in results.items():
            out.write(f"set metal_nets({signal}) {{{' '.join('{%s %d}' % m for m in matches)}}}\n")


if __name__ == "__main__":
    main()
