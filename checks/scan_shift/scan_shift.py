#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    scan shift simulation of gate netlists
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent

SCAN_CELL      = re.compile(r"^SDFH")
TIE_CELL       = re.compile(r"^TIE(LO|HI)")
BUFFER_CELL    = re.compile(r"^(BUF|HB)")
INVERTER_CELL  = re.compile(r"^(INV|CKINV)")
EXTRA_CYCLES   = 1024
PERIOD_NS      = 10
TRACE_LIMIT    = 1_000_000


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- netlist reader
# Reads the structural Verilog that OpenROAD writes: port and wire
# declarations, assigns and cell instances with named pins. Anything else
# stops the check.

TOKEN = re.compile(r"""\s*(?:
      \\(?P<escaped>\S+)(?=\s)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<constant>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
    | (?P<number>\d+)
    | (?P<mark>[()\[\]{};:,.=])
    | (?P<other>\S)
    )""", re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, path):
        self.path = path
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "other":
                raise CheckError(f"{path}: unexpected text '{match.group(kind)}'")
            self.tokens.append((kind, match.group(kind)))
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return (None, None)

    def take(self, value=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        if value is not None and token[1] != value:
            raise CheckError(f"{self.path}: expected '{value}', found '{token[1]}' "
                             f"near token {self.position}")
        self.position += 1
        return token

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}: expected a name, found '{value}'")
        return value

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = self.module(self.identifier())
            found[module.name] = module
        return found

    def module(self, name):
        module = Module(name)
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths in {name}")
                module.assigns += list(zip(left, right))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise CheckError(f"{self.path}: unexpected '{value}' in module {name}")

    def declaration(self, module):
        _, direction = self.take()
        bus = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.identifier()
            if bus:
                module.ranges[name] = bus
            if direction != "wire":
                module.ports[name] = direction
            if self.take()[1] == ";":
                return

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            return ["'const"] * int(value.split("'")[0])
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}: unexpected '{value}' in an expression")
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{value}[{i}]" for i in range(high, low + step, step)]

    def instance(self, module):
        cell = self.identifier()
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# ---------------------------------------------------------------- chain reports
def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: not 'CHAIN INSTANCE': '{line}'")
        chains[int(fields[0])].append(re.sub(r"\\(.)", r"\1", fields[1]))
    return chains


# ---------------------------------------------------------------- chain tracing
# Each chain is followed from its scan_in bit through buffers, inverters,
# scan flip-flops (SI to QN) and the chains of lower-level instances to its
# scan_out bit. Every scan flip-flop inverts, so the expected polarity at
# scan_out is the parity of the flip-flops plus the inverters on the path.

class Tracer:
    def __init__(self, module, modules, lower):
        self.module = module
        self.lower = lower
        self.alias = {}
        for left, right in module.assigns:
            if right != "'const":
                self.alias[self.net(left)] = self.net(right)

        self.loads = defaultdict(list)
        self.pin_net = {}
        for cell, name, pins in module.instances:
            sub = modules.get(cell)
            for pin, bits in pins.items():
                if sub is not None:
                    pin_bits = sub.bits(pin)
                    if len(pin_bits) != len(bits):
                        raise CheckError(f"{module.name}: {name}.{pin} has {len(bits)} bits, "
                                         f"{cell} declares {len(pin_bits)}")
                else:
                    pin_bits = [pin]
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.net(bit)
                    self.pin_net[(name, pin_bit)] = net
                    if sub is not None and pin_bit.startswith("scan_in["):
                        self.loads[net].append((cell, name, pin_bit))
                    elif pin == "SI" and SCAN_CELL.match(cell):
                        self.loads[net].append((cell, name, pin))
                    elif pin == "A" and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                        self.loads[net].append((cell, name, pin))

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def stops(self, start, scan_out):
        """Scan inputs and scan_out reached from a net through buffers and inverters."""
        found = []
        seen = {start}
        pending = [(start, 0)]
        while pending:
            net, parity = pending.pop()
            if net == scan_out:
                found.append((None, None, None, parity))
            for cell, name, pin in self.loads[net]:
                if pin == "A":
                    following = self.pin_net.get((name, "Y"))
                    if following is not None and following not in seen:
                        seen.add(following)
                        pending.append((following, parity ^ bool(INVERTER_CELL.match(cell))))
                else:
                    found.append((cell, name, pin, parity))
        return found

    def trace(self, chain):
        """Flip-flops and lower chains in order, and the inversions, of one chain."""
        scan_in = self.net(f"scan_in[{chain}]")
        scan_out = self.net(f"scan_out[{chain}]")
        path = []
        inversions = 0
        net = scan_in
        visited = set()
        for _ in range(TRACE_LIMIT):
            found = self.stops(net, scan_out)
            if not found:
                raise CheckError(f"chain {chain} ends at net {net} after {len(path)} stages")
            if len(found) > 1:
                names = ", ".join(f"{name or 'scan_out'}" for _, name, _, _ in found[:4])
                raise CheckError(f"chain {chain} forks at net {net} ({names})")
            cell, name, pin, parity = found[0]
            inversions += parity
            if cell is None:
                return path, inversions
            if (name, pin) in visited:
                raise CheckError(f"chain {chain} loops at {name}")
            visited.add((name, pin))
            if pin == "SI":
                path.append(("flop", name))
                inversions += 1
                net = self.pin_net.get((name, "QN"))
            else:
                if cell not in self.lower:
                    raise CheckError(f"chain {chain} passes {name} ({cell}), which has no chain report")
                index = int(pin[len("scan_in["):-1])
                lower = self.lower[cell][index]
                problem = lower["problem"] and f"{name} chain {index}: {lower['problem']}"
                path.append(("chain", f"{name}/{index}", lower["length"], problem))
                inversions += lower["invert"]
                net = self.pin_net.get((name, f"scan_out[{index}]"))
            if net is None:
                raise CheckError(f"chain {chain}: {name} has no scan output connected")
        raise CheckError(f"chain {chain} runs past {TRACE_LIMIT} stages")


# ---------------------------------------------------------------- spare flip-flops
# A spare flip-flop stays off the chains, since its clock is tied and it
# cannot shift. It counts as a spare only when its name starts with spare_,
# every input is on a tie cell's net and its output is open. Any other scan
# flip-flop off the chains fails the module.

def off_chain_cells(module, tracer, on_chain):
    """Spare flip-flops, and other scan flip-flops, on no chain."""
    tie_nets = set()
    users = defaultdict(int)
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            for bit in bits:
                users[tracer.net(bit)] += 1
                if pin in ("L", "H") and TIE_CELL.match(cell):
                    tie_nets.add(tracer.net(bit))
    ports = {tracer.net(bit) for port in module.ports for bit in module.bits(port)}
    spares, others = [], []
    for cell, name, pins in module.instances:
        if not SCAN_CELL.match(cell) or name in on_chain:
            continue
        inputs = [tracer.net(bit) for pin, bits in pins.items() if pin != "QN" for bit in bits]
        outputs = [tracer.net(bit) for bit in pins.get("QN", [])]
        tied = len(inputs) == 4 and all(net in tie_nets for net in inputs)
        open_output = all(users[net] == 1 and net not in ports for net in outputs)
        (spares if name.startswith("spare_") and tied and open_output else others).append(name)
    return spares, others


# ---------------------------------------------------------------- expected chains
def expected_chains(modules, top, reports):
    """Chain lengths from the reports, polarity from the traced cells."""
    lower = {}
    results = {}
    order = [name for name in reports if name != top] + [top]
    for name in order:
        if name not in modules:
            raise CheckError(f"module {name} is not in the netlists")
        module = modules[name]
        if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
            raise CheckError(f"module {name} has no scan_in and scan_out buses")
        count = len(module.bits("scan_in"))
        if count != len(module.bits("scan_out")):
            raise CheckError(f"module {name}: scan_in and scan_out differ in width")

        report = reports[name]
        extra = sorted(set(report) - set(range(count)))
        if extra:
            raise CheckError(f"module {name}: report lists chains {extra} without ports")

        tracer = Tracer(module, modules, lower)
        lower[name] = {}
        results[name] = []
        on_chain = set()
        traced = True
        for chain in range(count):
            listed = report.get(chain, [])
            length = len(listed)
            entry = {"chain": chain, "length": None, "invert": None, "problem": None}
            try:
                path, inversions = tracer.trace(chain)
                flops = [step[1] for step in path if step[0] == "flop"]
                on_chain.update(flops)
                length += sum(step[2] for step in path if step[0] == "chain")
                problems = [step[3] for step in path if step[0] == "chain" and step[3]]
                if flops != listed:
                    position = next((i for i, (a, b) in enumerate(zip(flops, listed)) if a != b),
                                    min(len(flops), len(listed)))
                    problems.insert(0, f"netlist has {len(flops)} own flip-flops, report "
                                       f"{len(listed)}, first difference at position {position}")
                entry["problem"] = "; ".join(problems) or None
                entry["length"] = length
                entry["invert"] = inversions % 2
            except CheckError as error:
                entry["problem"] = str(error)
                entry["length"] = length
                entry["invert"] = length % 2
                traced = False
            results[name].append(entry)
            lower[name][chain] = entry

        # A chain that broke already fails, and leaves its cells uncounted
        if traced:
            spares, others = off_chain_cells(module, tracer, on_chain)
            print(f"scan_shift {name}: {len(spares)} spare flip-flops off the chains")
            if others:
                raise CheckError(f"module {name}: {len(others)} scan flip-flops are on no chain "
                                 f"and are no tied-off spares, first {others[0]}")
    return results[top]


# ---------------------------------------------------------------- testbench and build
def write_dut(work, top, module, clocks, holds):
    lines = [f"    {top} dut ("]
    connections = []
    for port, direction in module.ports.items():
        width = len(module.bits(port))
        if port in ("scan_in", "scan_out"):
            connections.append(f"        .{port:<16}({port})")
        elif direction != "input":
            connections.append(f"        .{port:<16}()")
        elif port in clocks:
            connections.append(f"        .{port:<16}(clock)")
        elif port in holds:
            connections.append(f"        .{port:<16}({width}'d{holds[port]})")
        else:
            connections.append(f"        .{port:<16}('0)")
    missing = [name for name in list(clocks) + list(holds) if name not in module.ports]
    if missing:
        raise CheckError(f"{top} has no port {', '.join(missing)}")
    lines.append(",\n".join(connections))
    lines.append("    );")
    (work / "scan_shift_dut.svh").write_text("\n".join(lines) + "\n")


def build(work, chains, sources, blocks, threads):
    # Each lower level is verilated once as its own block, not once a copy.
    options = []
    jobs = ["-j", str(threads)]
    if blocks:
        config = work / "blocks.vlt"
        config.write_text("`verilator_config\n" +
                          "".join(f'hier_block -module "{name}"\n' for name in blocks))
        options = ["--hierarchical", str(config)]
        # Verilator's hierarchical makefile names a block's wrapper and its
        # makefile as two targets of one rule, so a parallel make can run
        # that block's verilation twice at once, both writing the same
        # files. A hierarchical build therefore runs one make job at a time
        # and keeps its threads for verilation.
        jobs = ["--build-jobs", "1", "--verilate-jobs", str(threads)]
    # The C++ is compiled without optimization: the shift runs for seconds,
    # while -O1 made the build of the slice 50 s longer.
    command = ["verilator", "--binary", *jobs, "--top-module", "scan_shift_tb",
               *options, f"-GCHAINS={chains}", "--timescale", "1ns/1ps",
               "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-UNOPTFLAT",
               "--Mdir", str(work / "obj"), "-o", "scan_shift_sim", f"-I{work}",
               "-CFLAGS", "-O0", *map(str, sources), str(HERE / "scan_shift_tb.sv")]
    with open(work / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = (work / "build.log").read_text().splitlines()[-20:]
        raise CheckError("verilator failed:\n" + "\n".join(tail))
    return work / "obj" / "scan_shift_sim"


def simulate(binary, work, expected, cycles):
    command = [str(binary), f"+cycles={cycles}"]
    for entry in expected:
        command += [f"+length{entry['chain']}={entry['length']}",
                    f"+invert{entry['chain']}={entry['invert']}"]
    with open(work / "simulate.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (work / "simulate.log").read_text()
    if status != 0:
        raise CheckError("simulation failed:\n" + "\n".join(text.splitlines()[-20:]))

    results = {}
    done = False
    for line in text.splitlines():
        if not line.startswith("RESULT"):
            continue
        if line == "RESULT done":
            done = True
            continue
        fields = re.fullmatch(r"RESULT (\d+) checked (\d+) misses (\d+) first (-?\d+)", line)
        if not fields:
            raise CheckError(f"unparsed simulator line: {line}")
        chain, checked, misses, first = map(int, fields.groups())
        results[chain] = (checked, misses, first)
    if not done or len(results) != len(expected):
        raise CheckError("simulation ended without a result for every chain")
    return results


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--netlist", nargs="+", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", nargs="+", required=True, metavar="MODULE=REPORT")
    parser.add_argument("--models", nargs="+", required=True, type=Path)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    start = time.time()
    try:
        for path in args.netlist + args.models:
            if not path.is_file():
                raise CheckError(f"missing file {path}")
        reports = {}
        for item in args.chains:
            module, _, report = item.partition("=")
            if not Path(report).is_file():
                raise CheckError(f"missing chain report {report}")
            reports[module] = read_chains(Path(report))
        holds = dict(item.split("=", 1) for item in args.hold)

        modules = {}
        for path in args.netlist:
            modules.update(Reader(path).modules())
        expected = expected_chains(modules, args.top, reports)
        read_time = time.time() - start

        args.work.mkdir(parents=True, exist_ok=True)
        write_dut(args.work, args.top, modules[args.top], args.clock, holds)
        blocks = [name for name in reports if name != args.top]
        binary = build(args.work, len(expected), args.models + args.netlist, blocks,
                       args.threads)
        build_time = time.time() - start - read_time

        cycles = max(entry["length"] for entry in expected) + EXTRA_CYCLES
        results = simulate(binary, args.work, expected, cycles)
        simulate_time = time.time() - start - read_time - build_time
    except CheckError as error:
        print(f"scan_shift {args.top}: FAIL, {error}")
        return 1

    # ---------------------------------------------------------------- per chain
    failed = 0
    print(f"scan_shift {args.top}: {cycles} shift cycles at {PERIOD_NS} ns")
    width = len(args.top) + 4
    print(f"{'chain':<{width}}{'length':>8}  {'scan_out':<10}{'checked':>8}{'misses':>8}  result")
    for entry in expected:
        checked, misses, first = results[entry["chain"]]
        polarity = "inverted" if entry["invert"] else "true"
        verdict = "PASS"
        note = ""
        if entry["problem"]:
            verdict, note = "FAIL", f"  ({entry['problem']})"
        if misses or checked == 0:
            verdict = "FAIL"
            note += f"  (first miss at cycle {first})" if misses else "  (nothing checked)"
        failed += verdict == "FAIL"
        name = f"{args.top}/{entry['chain']}"
        print(f"{name:<{width}}{entry['length']:>8}  {polarity:<10}{checked:>8}{misses:>8}  {verdict}{note}")
    print(f"scan_shift {args.top}: read {read_time:.0f} s, build {build_time:.0f} s, "
          f"simulate {simulate_time:.0f} s")
    print(f"scan_shift {args.top}: {'FAIL' if failed else 'PASS'}, "
          f"{len(expected) - failed} of {len(expected)} chains shift")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
