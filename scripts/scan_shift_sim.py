#!/usr/bin/env python3
"""Shift known patterns through every scan chain of a stitched netlist and check what comes out.

Usage:
  python3 scripts/scan_shift_sim.py --odb build/ffm_slice/results/3_place.odb --chains 8 --out build/checks/scan_ffm_slice
  python3 scripts/scan_shift_sim.py --odb TOP.odb --odb SLICE.odb --chains 9 \\
      --segments '0-7=.,u_slice0,u_slice1,u_slice2,u_slice3' --segments '8=.' --out build/checks/scan_ffm_top

The first database (or --netlist) is the level under test; the others are linked in flat, so a
chain of the top runs through the slices' own flops. Standard cells are simulated from their
Liberty functions, clock gates and macros from tb/models.
"""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_FILES = ["asap7sc7p5t_AO_{}_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{}_SS_nldm_220122.lib.gz",
                 "asap7sc7p5t_OA_{}_SS_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_{}_SS_nldm_220123.lib",
                 "asap7sc7p5t_SIMPLE_{}_SS_nldm_211120.lib.gz"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MODEL_DIR = os.path.join(ROOT, "tb/models")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
CHECK = "scan_shift"


class CannotRun(Exception):
    pass


# Structural Verilog as written by openroad and yosys

TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")


def tokenize(text, path):
    # Comments and attributes go, their line breaks stay for the messages.
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))

    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens, lines = [], []
    line = 1
    position = 0
    end = len(re.sub(r"\s+$", "", text))
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"{path}:{line}: unreadable text")
        line += text.count("\n", position, match.end())
        position = match.end()
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", other))
        lines.append(line)
    return tokens, lines


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit keys of a whole net, most significant first."""
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_]+)$", text)
    if not match:
        raise CannotRun(f"constant {text} has unknown bits")
    width = int(match.group(1) or 32)
    value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
    return [("1'b1", None) if (value >> bit) & 1 else ("1'b0", None) for bit in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens, self.lines = tokenize(handle.read(), path)
        self.path = path
        self.position = 0

    def fail(self, message):
        line = self.lines[min(self.position, len(self.lines) - 1)] if self.lines else 0
        raise CannotRun(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("sym", value):
            self.position += 1
            return True
        return False

    def number(self):
        return int(self.take("num"))

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek() != ("id", "module"):
                self.fail(f"unparsed text '{self.peek()[1]}' outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("id", "module")
        module = Module(self.take("id"))
        if self.accept("("):
            while not self.accept(")"):
                if self.peek()[1] in ("input", "output", "inout"):
                    self.fail("ANSI port lists are not read here")
                module.ports.append(self.take("id"))
                self.accept(",")
        self.take("sym", ";")
        while True:
            keyword = self.peek()
            if keyword == ("id", "endmodule"):
                self.position += 1
                return module
            if keyword[0] != "id":
                self.fail(f"unparsed statement at '{keyword[1]}'")
            if keyword[1] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword[1] == "assign":
                self.position += 1
                target = self.expression(module)
                self.take("sym", "=")
                source = self.expression(module)
                self.take("sym", ";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take("id")
        if self.peek() == ("id", "wire"):
            self.position += 1
        span = None
        if self.accept("["):
            msb = self.number()
            self.take("sym", ":")
            lsb = self.number()
            self.take("sym", "]")
            span = (msb, lsb)
        while True:
            name = self.take("id")
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if not self.accept(","):
                break
        self.take("sym", ";")

    def expression(self, module):
        if self.accept("{"):
            bits = []
            while True:
                bits.extend(self.expression(module))
                if not self.accept(","):
                    break
            self.take("sym", "}")
            return bits
        token = self.peek()
        if token[0] == "const":
            self.position += 1
            return constant_bits(token[1])
        name = self.take("id")
        if self.accept("["):
            high = self.number()
            if self.accept(":"):
                low = self.number()
                self.take("sym", "]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("sym", "]")
            return [(name, high)]
        return module.bits(name)

    def instance(self, module):
        master = self.take("id")
        if self.accept("#"):
            self.fail("parameterized instances are not read here")
        name = self.take("id")
        pins = {}
        self.take("sym", "(")
        while not self.accept(")"):
            self.take("sym", ".")
            pin = self.take("id")
            self.take("sym", "(")
            pins[pin] = [] if self.peek() == ("sym", ")") else self.expression(module)
            self.take("sym", ")")
            self.accept(",")
        self.take("sym", ";")
        module.instances.append((master, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        for name, module in Parser(path).modules().items():
            modules.setdefault(name, module)
    return modules


# Flat connectivity

class Design:
    """Flat leaf instances and nets of a top module, with modules of the netlists expanded."""

    def __init__(self, modules, top, directions):
        self.modules = modules
        self.directions = directions
        self.parent = []
        self.leaves = []
        self.ports = {}
        self.constants = {"1'b0": self.new_net(), "1'b1": self.new_net()}
        if top not in modules:
            raise CannotRun(f"no module {top} in the netlists")
        top_module = modules[top]
        nets = {}
        for port in top_module.ports:
            for bit in top_module.bits(port):
                nets[bit] = self.new_net()
                self.ports[bit] = (top_module.directions.get(port, "input"), nets[bit])
        self.expand(top_module, "", "", nets)
        self.resolve()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def expand(self, module, prefix, segment, nets):
        def net_of(bit):
            if bit[0] in self.constants:
                return self.constants[bit[0]]
            if bit not in nets:
                nets[bit] = self.new_net()
            return nets[bit]

        for target, source in module.assigns:
            self.join(net_of(target), net_of(source))
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                inner = {}
                for pin, bits in pins.items():
                    formal = child.bits(pin)
                    if not bits:
                        continue
                    if len(formal) != len(bits):
                        raise CannotRun(f"{prefix}{name}.{pin}: {len(bits)} bits on a {len(formal)}-bit port")
                    for formal_bit, actual_bit in zip(formal, bits):
                        inner[formal_bit] = net_of(actual_bit)
                self.expand(child, f"{prefix}{name}/", f"{segment}/{name}" if segment else name, inner)
                continue
            if master not in self.directions:
                raise CannotRun(f"no model of cell {master} ({prefix}{name})")
            connected = {}
            for pin, bits in pins.items():
                if pin not in self.directions[master]:
                    raise CannotRun(f"{master} has no pin {pin} ({prefix}{name})")
                if len(bits) == 1:
                    connected[pin] = net_of(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connected[f"{pin}[{index}]"] = net_of(bit)
            self.leaves.append((prefix + name, master, segment, connected))

    def resolve(self):
        """Drivers and loads of every net; a port counts as a driver (input) or a load (output)."""
        self.drivers, self.loads = {}, {}
        for leaf, (name, master, segment, pins) in enumerate(self.leaves):
            for pin, net in pins.items():
                root = self.find(net)
                direction = self.directions[master].get(pin.split("[")[0])
                side = self.drivers if direction == "output" else self.loads
                side.setdefault(root, []).append((leaf, pin))
        for bit, (direction, net) in self.ports.items():
            side = self.drivers if direction == "input" else self.loads
            side.setdefault(self.find(net), []).append((None, bit))
        for pins in self.leaves:
            for pin, net in pins[3].items():
                pins[3][pin] = self.find(net)

    def port_net(self, name, index):
        return self.find(self.ports[(name, index)][1])


def port_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# Chains from the netlist

def next_stops(design, net, scan_output):
    """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for leaf, pin in design.loads.get(net, []):
            if leaf is None:
                if pin[0] == scan_output:
                    stops.append(("port", pin, inversions))
                continue
            name, master, segment, pins = design.leaves[leaf]
            if pin == "SI" and master.startswith("SDFH"):
                stops.append(("flop", leaf, inversions))
            elif PASS_THROUGH.match(master) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + master.startswith("INV")))
    return stops


def clock_root(design, net):
    """Port (or other driver) at the root of a clock net, through buffers, inverters and clock gates."""
    inversions = 0
    for _ in range(256):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return f"net with {len(drivers)} drivers"
        leaf, pin = drivers[0]
        if leaf is None:
            return ("~" if inversions % 2 else "") + port_name(pin)
        name, master, segment, pins = design.leaves[leaf]
        if PASS_THROUGH.match(master) and "A" in pins:
            inversions += master.startswith("INV")
            net = pins["A"]
        elif master.startswith("ICG") and "CLK" in pins:
            net = pins["CLK"]
        else:
            return f"{name}/{pin}"
    return "a loop"


def trace_chains(design, count, scan_input, scan_output, first_stage="stage1_q"):
    chains, problems = [], []
    on_chain = {}
    for chain in range(count):
        if (scan_input, chain) not in design.ports:
            problems.append(f"no port {scan_input}[{chain}]")
            chains.append(None)
            continue
        net = design.port_net(scan_input, chain)
        flops, inversions = [], 0
        while True:
            stops = next_stops(design, net, scan_output)
            if len(stops) != 1:
                where = design.leaves[flops[-1]][0] if flops else f"{scan_input}[{chain}]"
                problems.append(f"chain {chain} {'breaks' if not stops else 'forks'} after {where} "
                                f"({len(flops)} flops)")
                flops = None
                break
            kind, stop, path_inversions = stops[0]
            inversions += path_inversions
            if kind == "port":
                if stop[1] != chain:
                    problems.append(f"chain {chain} ends at {port_name(stop)}")
                break
            if stop in on_chain:
                problems.append(f"{design.leaves[stop][0]} is on chains {on_chain[stop]} and {chain}")
                flops = None
                break
            on_chain[stop] = chain
            flops.append(stop)
            inversions += 1
            net = design.leaves[stop][3].get("QN")
            if net is None:
                problems.append(f"{design.leaves[stop][0]} has no QN net")
                flops = None
                break
        chains.append(None if flops is None else (flops, inversions % 2))

    # Clocks, ends and segments
    for chain, found in enumerate(chains):
        if found is None:
            continue
        flops, parity = found
        if not flops:
            problems.append(f"chain {chain} holds no flop")
            continue
        roots = {}
        for leaf in flops:
            root = clock_root(design, design.leaves[leaf][3]["CLK"])
            roots[root] = roots.get(root, 0) + 1
        if len(roots) != 1:
            problems.append(f"chain {chain} mixes clocks " + ", ".join(f"{root} ({n})" for root, n in roots.items()))
        last = design.leaves[flops[-1]][0]
        if first_stage in last:
            problems.append(f"chain {chain} ends on a synchronizer's first stage {last}")

    flops_total = sum(1 for leaf in design.leaves if leaf[1].startswith("SDFH"))
    off = flops_total - len(on_chain)
    if off:
        problems.append(f"{off} of {flops_total} scan flops on no chain")
    other = sorted({leaf[1] for leaf in design.leaves if re.match(r"(DFF|SDFL|DHL|DLL)", leaf[1])})
    if other:
        problems.append(f"registers without scan: {', '.join(other)}")
    return chains, problems


def segments_of(design, flops):
    runs = []
    for leaf in flops:
        segment = design.leaves[leaf][2] or "."
        if runs and runs[-1][0] == segment:
            runs[-1][1] += 1
        else:
            runs.append([segment, 1])
    return runs


def parse_segment_rules(rules):
    expected = {}
    for rule in rules:
        match = re.match(r"(\d+)(?:-(\d+))?=(.+)$", rule)
        if not match:
            raise CannotRun(f"--segments {rule}: expected FIRST[-LAST]=SEGMENT,...")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        for chain in range(first, last + 1):
            expected[chain] = match.group(3).split(",")
    return expected


# Simulation

def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        raise CannotRun(f"{os.path.basename(command[0])} failed ({result.returncode}), see {log}")


def write_netlist(odb, path, log):
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(odb)}}}\nwrite_verilog {{{os.path.abspath(path)}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log)


def liberty_files():
    files = [os.path.join(LIBERTY_DIR, name.format(threshold)) for threshold in THRESHOLDS for name in LIBERTY_FILES]
    for path in files:
        if not os.path.isfile(path):
            raise CannotRun(f"no Liberty {path}")
    return files


def cell_models(out, models):
    """Standard cells from Liberty functions, and the pin directions of every cell."""
    script = os.path.join(out, "cells.ys")
    with open(script, "w") as handle:
        for path in liberty_files():
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {out}/cells.v\n")
        for path in models:
            handle.write(f"read_verilog -sv -overwrite {path}\n")
        handle.write("proc\n")
        handle.write(f"write_json {out}/cells.json\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "cells.log"))
    with open(os.path.join(out, "cells.json")) as handle:
        modules = json.load(handle)["modules"]
    return {name: {pin: port["direction"] for pin, port in module["ports"].items()} for name, module in modules.items()}


def testbench(path, top, module, clocks, ports, chains, cycles):
    scan_input, scan_output, scan_enable = ports
    chains = max(chains, len(module.bits(scan_input)), len(module.bits(scan_output)))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  logic clock = 0;")
    lines.append(f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append(f"  logic [{chains - 1}:0] shift_in;")
    lines.append(f"  wire [{chains - 1}:0] shift_out;")
    lines.append("  integer cycle, file;")
    lines.append("")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        if port == scan_input:
            value = "shift_in"
        elif port == scan_output:
            value = "shift_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port == scan_enable:
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $readmemh("pattern.hex", pattern);')
    lines.append('    file = $fopen("shift_out.hex", "w");')
    lines.append("    shift_in = pattern[0];")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #5;")
    lines.append('      $fwrite(file, "%h\\n", shift_out);')
    lines.append("      clock = 1;")
    lines.append("      #5;")
    lines.append("      clock = 0;")
    lines.append(f"      if (cycle + 1 < {cycles}) shift_in = pattern[cycle + 1];")
    lines.append("    end")
    lines.append("    $fclose(file);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def patterns(chains, cycles):
    """A walking one, alternating bits, a walking zero, then pseudo-random bits, different in each chain."""
    streams = []
    for chain in range(chains):
        generator = random.Random(chain + 1)
        stream = []
        for cycle in range(cycles):
            if cycle < 16:
                bit = int(cycle == 2 + chain % 12)
            elif cycle < 48:
                bit = (cycle + chain) % 2
            elif cycle < 64:
                bit = int(cycle != 50 + chain % 12)
            else:
                bit = generator.getrandbits(1)
            stream.append(bit)
        streams.append(stream)
    return streams


def simulate(out, top, netlists, models, design_top, clocks, ports, chains, cycles, threads):
    chains = max(chains, len(design_top.bits(ports[0])), len(design_top.bits(ports[1])))
    streams = patterns(chains, cycles)
    with open(os.path.join(out, "pattern.hex"), "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(chains))
            handle.write(f"{word:x}\n")
    testbench(os.path.join(out, "scan_shift_tb.sv"), top, design_top, clocks, ports, chains, cycles)

    build = os.path.abspath(os.path.join(out, "obj"))
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--x-assign", "unique",
               "--x-initial", "unique", "-Mdir", build, "-o", "scan_shift_tb",
               os.path.join(out, "cells.v"), *models, *netlists, os.path.join(out, "scan_shift_tb.sv")]
    run(command, os.path.join(out, "verilator.log"))
    run([os.path.join(build, "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
        os.path.join(out, "simulation.log"), cwd=out)

    shutil.rmtree(build)
    with open(os.path.join(out, "shift_out.hex")) as handle:
        samples = [int(line, 16) for line in handle if line.strip()]
    if len(samples) != cycles:
        raise CannotRun(f"simulation wrote {len(samples)} of {cycles} samples")
    return streams, samples


def compare(streams, samples, chain, length, parity):
    """Sample t, taken before clock edge t, must be the bit shifted in at t - length."""
    mismatches = [cycle for cycle in range(length, len(samples))
                  if (samples[cycle] >> chain) & 1 != streams[chain][cycle - length] ^ parity]
    return mismatches


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", action="append", default=[], help="database; the first is the level under test")
    parser.add_argument("--netlist", action="append", default=[], help="stitched netlist instead of a database")
    parser.add_argument("--top", help="module under test (default: the first netlist's first module)")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--segments", action="append", default=[], help="CHAINS=SEGMENT,... in order")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--first-stage", default="stage1_q", help="name part of a synchronizer's first stage")
    parser.add_argument("--margin", type=int, default=128, help="cycles compared after the longest chain")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    label = args.top or "design"
    try:
        os.makedirs(args.out, exist_ok=True)
        netlists = list(args.netlist)
        for index, odb in enumerate(args.odb):
            if not os.path.isfile(odb):
                raise CannotRun(f"no database {odb}")
            path = os.path.join(args.out, f"netlist{index}.v")
            write_netlist(odb, path, os.path.join(args.out, f"netlist{index}.log"))
            netlists.append(path)
        if not netlists:
            raise CannotRun("give --odb or --netlist")
        for path in netlists:
            if not os.path.isfile(path):
                raise CannotRun(f"no netlist {path}")

        modules = read_netlists(netlists)
        with open(netlists[0]) as handle:
            first = re.search(r"^\s*module\s+\\?(\S+?)\s*\(", handle.read(), re.M)
        top = args.top or (first.group(1) if first else None)
        label = top
        used = set()
        for module in modules.values():
            used.update(master for master, _, _ in module.instances if master not in modules)
        models = sorted(os.path.join(MODEL_DIR, f"{master}.sv") for master in used
                        if os.path.isfile(os.path.join(MODEL_DIR, f"{master}.sv")))
        directions = cell_models(args.out, models)

        # Taps and fill have no pins and no Liberty function, so they get empty modules.
        connected = {master for module in modules.values() for master, _, pins in module.instances if pins}
        physical = sorted(master for master in used if master not in directions and master not in connected)
        with open(os.path.join(args.out, "cells.v"), "a") as handle:
            for master in physical:
                handle.write(f"\nmodule {master};\nendmodule\n")
                directions[master] = {}
        missing = sorted(master for master in used if master not in directions)
        if missing:
            raise CannotRun(f"no model of {', '.join(missing[:5])}")

        design = Design(modules, top, directions)
        chains, problems = trace_chains(design, args.chains, args.scan_in, args.scan_out, args.first_stage)
        for port in (args.scan_in, args.scan_out):
            width = len(modules[top].bits(port))
            if width != args.chains:
                problems.append(f"{port} has {width} bits for {args.chains} chains")
        expected_segments = parse_segment_rules(args.segments)
        summary = []
        for chain, found in enumerate(chains):
            if found is None:
                continue
            flops, parity = found
            runs = segments_of(design, flops)
            clock = clock_root(design, design.leaves[flops[0]][3]["CLK"]) if flops else "-"
            text = " + ".join(f"{count} {segment}" for segment, count in runs)
            summary.append(f"chain {chain}: {len(flops)} flops on {clock}, "
                           f"{'inverting' if parity else 'non-inverting'} ({text})")
            if chain in expected_segments and [segment for segment, _ in runs] != expected_segments[chain]:
                problems.append(f"chain {chain} runs through {','.join(s for s, _ in runs)}, "
                                f"not {','.join(expected_segments[chain])}")
        for line in summary:
            print(line)

        complete = [found for found in chains if found is not None and found[0]]
        if complete:
            clocks = {clock_root(design, design.leaves[found[0][0]][3]["CLK"]).lstrip("~") for found in complete}
            clocks = {clock for clock in clocks if (clock, None) in design.ports}
            longest = max(len(found[0]) for found in complete)
            cycles = longest + args.margin
            ports = (args.scan_in, args.scan_out, args.scan_enable)
            streams, samples = simulate(args.out, top, netlists, models, modules[top], clocks, ports,
                                        args.chains, cycles, args.threads)
            for chain, found in enumerate(chains):
                if found is None or not found[0]:
                    continue
                mismatches = compare(streams, samples, chain, len(found[0]), found[1])
                if mismatches:
                    problems.append(f"chain {chain}: {len(mismatches)} of {cycles - len(found[0])} shifted bits "
                                    f"wrong, first at cycle {mismatches[0]}")

        seconds = time.time() - started
        lengths = [len(found[0]) for found in complete]
        if problems:
            for problem in problems:
                print(f"  {problem}")
            count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
            print(f"FAIL {CHECK} {top}: {count}, first: {problems[0]} ({seconds:.0f} s)")
            return 1
        print(f"PASS {CHECK} {top}: {args.chains} chains of {min(lengths)} to {max(lengths)} flops, "
              f"each shifts at least {args.margin} bits through exactly its length ({seconds:.0f} s)")
        return 0
    except (CannotRun, OSError) as error:
        print(f"FAIL {CHECK} {label}: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
