#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["L", "R", "SL"]
PERIOD_NS = 10.0
RING_PHASE_NS = 2.5
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class CheckError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20].strip()}'")
        kind = match.lastgroup
        if kind == "space":
            line += match.group(kind).count("\n")
        else:
            value = match.group(kind)
            tokens.append((kind, value[1:] if kind == "escaped" else value, line, position, match.end()))
        position = match.end()
    return tokens


def constant_bits(text):
    if "'" not in text:
        return [str(bit) for bit in format(int(text), "032b")]
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list(format(int(digit, 16), "04b")) if digit not in "xz?" else [digit] * 4)]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list(format(int(digit, 8), "03b")) if digit not in "xz?" else [digit] * 3)]
    else:
        bits = list(format(int(digits), "b"))
    width = int(width) if width else len(bits)
    bits = ["0"] * max(0, width - len(bits)) + bits
    return ["x" if bit in "xz?" else bit for bit in bits[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.places = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(pathlib.Path(path).read_text(), path)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    @property
    def line(self):
        return self.tokens[min(self.position, len(self.tokens) - 1)][2]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: ends inside a module")
        kind, value, line, _, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}:{line}: expected '{expected}' but found '{value}'")
        self.position += 1
        return value

    def identifier(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: ends inside a module")
        kind, value, line, _, _ = self.tokens[self.position]
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}:{line}: expected a name but found '{value}'")
        self.position += 1
        return value

    def number(self):
        return int(self.take())

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if self.tokens[self.position][0] == "number":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def declaration(self, module, keyword):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        span = self.range()
        while True:
            name = self.identifier()
            module.nets.add(name)
            if span:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module, master):
        if self.peek() == "#":
            raise CheckError(f"{self.path}:{self.line}: parameters on instance of {master}")
        while True:
            module.places[self.tokens[self.position][1]] = self.tokens[self.position][3:]
            name = self.identifier()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    raise CheckError(f"{self.path}:{self.line}: connection by position on {name}")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((master, name, pins))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    raise CheckError(f"{self.path}: ANSI port list in {module.name} is not read")
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, keyword)
            elif keyword == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    module.assigns.append((left, self.expression(module)))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif self.tokens[self.position][0] in ("name", "escaped"):
                self.instance(module, self.identifier())
            else:
                raise CheckError(f"{self.path}:{self.line}: cannot read '{keyword}' in {module.name}")

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            module = self.module()
            modules[module.name] = module
        if not modules:
            raise CheckError(f"{self.path}: no module")
        return modules


def read_netlist(path, top=None):
    modules = Parser(path).modules()
    used = {master for module in modules.values() for master, _, _ in module.instances}
    if top is None or top not in modules:
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"{path}: cannot tell the top module among {sorted(tops)}")
        top = tops[0]
    return modules[top], modules


def port_directions(path):
    directions = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        pins = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]", match.group(2)):
            for name in declaration.group(2).split(","):
                name = name.strip()
                if name and name not in ("input", "output", "inout", "wire", "logic", "reg"):
                    pins[name] = declaration.group(1)
        directions[match.group(1)] = pins
    return directions


# CELL MODELS
def liberty_files():
    files = []
    for vt in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            found = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}VT_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no TT Liberty for {group} {vt}VT under {KIT / 'lib' / 'NLDM'}")
            files.append(found[0])
    return files


def build_cells(work):
    cells = work / "cells.v"
    commands = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files())
    run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {cells}"], work / "cells.log")
    return cells


def clock_gate_model(masters):
    # read_liberty leaves out the ICG cells, whose GCLK has only a state
    # function, and the kit's Verilog model is driven by timing-check nets
    # that Verilator does not build.
    lines = []
    for master in sorted(masters):
        lines += [
            f"module {master} (input CLK, input ENA, input SE, output GCLK);",
            "    logic enabled;",
            "    always_latch if (!CLK) enabled = ENA | SE;",
            "    assign GCLK = CLK & enabled;",
            "endmodule",
            "",
        ]
    return "\n".join(lines)


# CHAINS
def kind(master):
    if re.match(r"(BUF|HB)\w*_ASAP7_75t_", master):
        return "buffer"
    if re.match(r"INV\w*_ASAP7_75t_", master):
        return "inverter"
    if re.match(r"SDF[HL]\w*_ASAP7_75t_", master):
        return "scan"
    if re.match(r"ICG\w*_ASAP7_75t_", master):
        return "gate"
    return "other"


class Connectivity:
    def __init__(self, top, directions):
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for master, name, pins in top.instances:
            self.instances[name] = (master, pins)
            for pin, bits in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    direction = "output" if pin in OUTPUT_PINS else "input"
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for left, right in top.assigns:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append(("=", target))
                self.drivers[target] = ("=", source)
        self.inputs = {bit for port, direction in top.directions.items() if direction == "input" for bit in top.bits(port)}

    def output(self, name, pin="Y"):
        bits = self.instances[name][1].get(pin, [])
        return bits[0] if bits else None

    def next_stops(self, net, inverted, ends):
        stops = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ends:
                stops.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                if name == "=":
                    pending.append((pin, inverted))
                    continue
                role = kind(self.instances[name][0])
                if role == "scan" and pin == "SI":
                    stops.append(("flop", name, inverted))
                elif role in ("buffer", "inverter") and self.output(name):
                    pending.append((self.output(name), inverted ^ (role == "inverter")))
        return stops

    def clock_port(self, net, cache):
        path = []
        while net not in cache:
            path.append(net)
            if net in self.inputs:
                cache[net] = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                cache[net] = f"undriven net {net}"
                break
            name, pin = driver
            if name == "=":
                net = pin
                continue
            master, pins = self.instances[name]
            role = kind(master)
            source = {"buffer": "A", "inverter": "A", "gate": "CLK"}.get(role)
            if source is None or not pins.get(source):
                cache[net] = f"{master} {name}"
                break
            net = pins[source][0]
        for step in path:
            cache[step] = cache[net]
        return cache[net]


def trace_chains(connectivity, scan_in, scan_out):
    scan_flops = {name for name, (master, _) in connectivity.instances.items() if kind(master) == "scan"}
    ends = set(scan_out)
    chains = []
    clocks = {}
    for index, start in enumerate(scan_in):
        chain = {"index": index, "scan_in": start, "flops": [], "problem": None}
        stops = connectivity.next_stops(start, False, ends)
        inverted = False
        while True:
            if len(stops) != 1:
                where = chain["flops"][-1] if chain["flops"] else start
                chain["problem"] = (f"forks after {where} to {', '.join(stop[1] for stop in stops)}" if stops
                                    else f"ends after {where} without reaching a scan_out port")
                break
            role, name, inverted = stops[0]
            if role == "port":
                chain["scan_out"] = name
                break
            if name in chain["flops"] or len(chain["flops"]) > len(scan_flops):
                chain["problem"] = f"loops at {name}"
                break
            chain["flops"].append(name)
            output = connectivity.output(name, "QN")
            if output is None:
                chain["problem"] = f"{name} has no QN net"
                break
            stops = connectivity.next_stops(output, not inverted, ends)
        chain["inverted"] = inverted
        if not chain["problem"] and chain.get("scan_out") != scan_out[index]:
            chain["problem"] = f"reaches {chain.get('scan_out')} instead of {scan_out[index]}"
        found = {connectivity.clock_port(connectivity.instances[flop][1]["CLK"][0], clocks)
                 for flop in chain["flops"] if connectivity.instances[flop][1].get("CLK")}
        chain["clocks"] = sorted(found)
        if not chain["problem"] and (len(found) != 1 or not found <= connectivity.inputs):
            chain["problem"] = f"flops are clocked from {', '.join(sorted(found)) or 'nothing'}"
        chains.append(chain)
    return chains, scan_flops


# PATTERNS
def pattern(index, length):
    bits = [(index + step) % 2 for step in range(16)]
    bits += [1] + [0] * 23
    bits += [0] + [1] * 23
    generator = random.Random(7919 + index)
    while len(bits) < length:
        bits.append(generator.randint(0, 1))
    return bits[:length]


def arrivals(sent, seen):
    matches = []
    for shifts in range(1, len(seen) - len(sent) + 2):
        for inverted in (0, 1):
            if all(seen[step + shifts - 1] == bit ^ inverted for step, bit in enumerate(sent)):
                matches.append((shifts, bool(inverted)))
    return matches


# BENCH
def bench(top, chains, cycles, patterns):
    clocks = sorted({chain["clocks"][0] for chain in chains})
    scan_in, scan_out = "scan_in", "scan_out"
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        f"    localparam int CYCLES = {cycles};",
    ]
    for clock in clocks:
        lines.append(f"    logic {clock} = 1'b0;")
    width = len(chains)
    lines += [
        f"    logic [{width - 1}:0] {scan_in} = '0;",
        f"    wire [{width - 1}:0] {scan_out};",
    ]
    for chain, bits in zip(chains, patterns):
        text = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"    localparam bit [CYCLES-1:0] PATTERN_{chain['index']} = {cycles}'b{text};")
        lines.append(f"    bit [CYCLES-1:0] seen_{chain['index']};")
    lines.append("")

    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in clocks or port in (scan_in, scan_out):
            connections.append(f".{port}({port})")
        elif port == "scan_enable":
            connections.append(".scan_enable(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"    {top.name} dut (")
    lines.append(",\n".join(f"        {connection}" for connection in connections))
    lines += ["    );", ""]

    lines.append("    // CLOCKS")
    for number, clock in enumerate(clocks):
        delay = RING_PHASE_NS * number
        lines.append(f"    initial begin #{delay:.3f}; forever #{PERIOD_NS / 2:.3f} {clock} = ~{clock}; end")
    lines.append("")

    lines.append("    // SHIFT")
    for clock in clocks:
        members = [chain for chain in chains if chain["clocks"][0] == clock]
        lines.append(f"    initial begin : shift_{clock}")
        for chain in members:
            lines.append(f"        {scan_in}[{chain['index']}] = PATTERN_{chain['index']}[0];")
        lines.append("        for (int cycle = 0; cycle < CYCLES; cycle++) begin")
        lines.append(f"            @(negedge {clock});")
        for chain in members:
            number = chain["index"]
            lines.append(f"            seen_{number}[cycle] = {scan_out}[{number}];")
            lines.append(f"            if (cycle + 1 < CYCLES) {scan_in}[{number}] = PATTERN_{number}[cycle + 1];")
        lines += ["        end", "    end", ""]

    total = cycles * PERIOD_NS + RING_PHASE_NS * len(clocks) + PERIOD_NS
    lines.append("    // REPORT")
    lines.append(f"    initial begin")
    lines.append(f"        #{total:.3f};")
    for chain in chains:
        number = chain["index"]
        lines.append(f"        $write(\"SEEN {number} \");")
        lines.append(f"        for (int cycle = 0; cycle < CYCLES; cycle++) $write(\"%0d\", seen_{number}[cycle]);")
        lines.append("        $write(\"\\n\");")
    lines += ["        $finish;", "    end", "endmodule", ""]
    return "\n".join(lines)


def run(command, log, timeout=900):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran over {timeout} s (see {log})")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().strip().splitlines()[-1:] or ["no output"]
        raise CheckError(f"{command[0]} failed: {tail[0]} (see {log})")


def renamed_copy(netlist, top, work):
    # Verilator refuses an instance that has the name of a net, as the flow's
    # own clock buffers do. Such instances are renamed in a copy.
    clashes = sorted(((*top.places[name], name) for name in top.places if name in top.nets), reverse=True)
    if not clashes:
        return netlist
    text = netlist.read_text()
    for start, end, name in clashes:
        text = f"{text[:start]}\\{name}__instance {text[end:]}"
    copy = work / netlist.name
    copy.write_text(text)
    return copy


def simulate(netlist, top, modules, chains, cells, macros, directions, work):
    masters = {master for master, _, _ in top.instances}
    gates = {master for master in masters if kind(master) == "gate"}
    stubs = []
    for master in sorted(masters - set(directions) - gates - set(modules)):
        if any(pins for other, _, pins in top.instances if other == master):
            raise CheckError(f"no simulation model for {master}")
        stubs.append(f"module {master};\nendmodule\n")
    models = work / "models.sv"
    models.write_text(clock_gate_model(gates) + "\n" + "\n".join(stubs))

    longest = max(len(chain["flops"]) for chain in chains)
    length = longest + 64
    cycles = length + longest + 8
    patterns = [pattern(chain["index"], length) for chain in chains]
    source = work / "scan_shift_bench.sv"
    source.write_text(bench(top, chains, cycles, patterns))

    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_bench", "-Mdir", str(objects), "-o", "bench",
         str(source), str(models), str(cells), *map(str, macros), str(renamed_copy(netlist, top, work))],
        work / "verilator.log")
    run([str(objects / "bench")], work / "bench.log", timeout=300)
    shutil.rmtree(objects, ignore_errors=True)

    seen = {}
    for line in (work / "bench.log").read_text().splitlines():
        match = re.fullmatch(r"SEEN (\d+) ([01]+)", line.strip())
        if match:
            seen[int(match.group(1))] = [int(bit) for bit in match.group(2)]
    return patterns, seen


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("netlist", help="scan-stitched netlist (placed or final)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True, help="scratch folder for the bench and its build")
    parser.add_argument("--chains", help="the flow's scan_chains.rpt, whose lengths must match the netlist's")
    parser.add_argument("--report", help="report file")
    arguments = parser.parse_args()

    lines = []
    try:
        with open(arguments.design) as file:
            design = json.load(file)
        macros = [pathlib.Path("macros") / f"{name}.sv" for name in design.get("macros", [])]
        for path in macros:
            if not path.exists():
                raise CheckError(f"no behavioural model {path}")
        work = pathlib.Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)

        top, modules = read_netlist(arguments.netlist, design.get("top"))
        hierarchy = sorted({master for master, _, _ in top.instances if master in modules})
        if hierarchy:
            raise CheckError(f"netlist is hierarchical ({', '.join(hierarchy[:3])}); give a flat one")
        for port in ("scan_enable", "scan_in", "scan_out"):
            if port not in top.directions:
                raise CheckError(f"top {top.name} has no port {port}")
        scan_in, scan_out = top.bits("scan_in")[::-1], top.bits("scan_out")[::-1]
        if len(scan_in) != len(scan_out):
            raise CheckError(f"{len(scan_in)} scan inputs but {len(scan_out)} scan outputs")

        cells = build_cells(work)
        directions = port_directions(cells)
        for path in macros:
            directions.update(port_directions(path))
        connectivity = Connectivity(top, directions)
        chains, scan_flops = trace_chains(connectivity, scan_in, scan_out)
        if not scan_flops:
            raise CheckError("netlist has no scan flop")

        problems = [f"chain {chain['index']} {chain['problem']}" for chain in chains if chain["problem"]]
        stitched = {flop for chain in chains for flop in chain["flops"]}
        if stitched != scan_flops:
            problems.append(f"{len(scan_flops - stitched)} of {len(scan_flops)} scan flops are on no chain")
        if arguments.chains:
            stated = {}
            for line in pathlib.Path(arguments.chains).read_text().splitlines():
                if re.match(r"\d+ links, \d+ within one leaf cluster\b", line):
                    continue
                match = re.match(r"chain (\d+)\s+\S+\s+(\d+) flops\b", line)
                if not match:
                    raise CheckError(f"{arguments.chains}: cannot read '{line.strip()}'")
                stated[int(match.group(1))] = int(match.group(2))
            traced = {chain["index"]: len(chain["flops"]) for chain in chains}
            if not stated:
                problems.append(f"{arguments.chains} lists no chain")
            elif stated != traced:
                problems.append(f"{arguments.chains} gives lengths {stated}, the netlist {traced}")
        if problems:
            raise CheckError("; ".join(problems))

        patterns, seen = simulate(pathlib.Path(arguments.netlist), top, modules, chains, cells, macros,
                                  directions, work)

        lines.append(f"{'chain':>5} {'clock':<10} {'flops':>5} {'inverted':<8} {'arrived':<24} verdict")
        failures = []
        for chain, sent in zip(chains, patterns):
            number = chain["index"]
            length, inverted = len(chain["flops"]), chain["inverted"]
            if number not in seen:
                failures.append(f"chain {number} printed nothing")
                lines.append(f"{number:>5} {chain['clocks'][0]:<10} {length:>5} {str(inverted).lower():<8} {'nothing':<24} FAIL")
                continue
            found = arrivals(sent, seen[number])
            words = ", ".join(f"{shifts}{' inverted' if flipped else ''}" for shifts, flipped in found) or "never"
            good = found == [(length, inverted)]
            if not good:
                expected = f"expected after {length}{' inverted' if inverted else ''}"
                failures.append(f"chain {number} pattern arrives after {words}, {expected}" if found
                                else f"chain {number} pattern never arrives, {expected}")
            lines.append(f"{number:>5} {chain['clocks'][0]:<10} {length:>5} {str(inverted).lower():<8} {words:<24} "
                         f"{'PASS' if good else 'FAIL'}")
        if failures:
            raise CheckError("; ".join(failures))
        verdict = (f"PASS scan_shift {arguments.netlist}: {len(chains)} chains, {len(stitched)} flops, "
                   f"each pattern out after its chain length ({', '.join(str(len(chain['flops'])) for chain in chains)})")
        status = 0
    except (OSError, ValueError, KeyError, IndexError, CheckError) as error:
        verdict = f"FAIL scan_shift {arguments.netlist}: {error}"
        status = 1

    print(verdict)
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text("\n".join(lines + [verdict]) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
