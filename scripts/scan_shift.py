#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFFHQN?x\d_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
PROJECT_CLOCK_GATE = "ICGx1_ASAP7_75t_R"


class CheckError(Exception):
    pass


# NETLIST READER

TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # name -> (direction, msb, lsb)
        self.wires = {}          # name -> (msb, lsb)
        self.instances = []      # [cell, name, {pin: expression}, {pin: text span}]
        self.assigns = []


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.modules = {}
        self.parse()

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def parse(self):
        text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        text = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)
        self.tokens = [(m.group(0), m.lastindex, m.start(), m.end()) for m in TOKEN.finditer(text)]
        self.index = 0
        while self.index < len(self.tokens):
            if self.take() != "module":
                self.fail(self.tokens[self.index - 1][2], "expected module")
            self.parse_module()

    def peek(self):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        return self.tokens[self.index][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(self.tokens[self.index][2], f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def name(self):
        self.peek()
        token, kind, position, _ = self.tokens[self.index]
        if kind not in (1, 2):
            self.fail(position, f"expected a name, found '{token}'")
        self.index += 1
        if kind == 1:
            bare = token[1:]
            return bare if SIMPLE_NAME.match(bare) else token
        return token

    def number(self):
        self.peek()
        token, kind, position, _ = self.tokens[self.index]
        if kind != 4:
            self.fail(position, f"expected a number, found '{token}'")
        self.index += 1
        return int(token)

    def parse_module(self):
        module = Module(self.name())
        if module.name in self.modules:
            self.fail(self.tokens[self.index][2], f"module {module.name} defined twice")
        self.modules[module.name] = module
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                module.port_order.append(self.name())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.parse_declaration(module)
            elif keyword == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression()))
                    if self.peek() != ",":
                        break
                    self.take()
                self.take(";")
            else:
                self.parse_instance(module)
        self.take()
        missing = [port for port in module.port_order if port not in module.ports]
        if missing:
            raise CheckError(f"{self.path}: module {module.name} has no direction for {missing[0]}")

    def parse_declaration(self, module):
        keyword = self.take()
        if self.peek() == "wire":
            self.take()
        msb = lsb = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        while True:
            name = self.name()
            if keyword in ("input", "output", "inout"):
                module.ports[name] = (keyword, msb, lsb)
            if msb is not None:
                module.wires[name] = (msb, lsb)
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def parse_instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = self.name()
        connections = {}
        spans = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(self.tokens[self.index][2], f"instance {name} is connected by position")
            self.take()
            pin = self.name()
            self.take("(")
            first = self.tokens[self.index][2]
            connections[pin] = self.expression() if self.peek() != ")" else ("empty",)
            spans[pin] = (first, self.tokens[self.index][2])
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append([cell, name, connections, spans])

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def expression(self):
        self.peek()
        token, kind, position, _ = self.tokens[self.index]
        if token == "{":
            self.take()
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == 3:
            self.take()
            return ("const", constant_bits(token, position, self))
        if kind == 4:
            self.fail(position, f"unsized constant '{token}'")
        name = self.name()
        if self.peek() == "[":
            self.take()
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = self.number()
            self.take("]")
            return ("ref", name, msb, lsb)
        return ("ref", name, None, None)


def constant_bits(token, position, netlist):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        if not digits.isdigit():
            netlist.fail(position, f"cannot read constant '{token}'")
        bits = format(int(digits), "b")
    return bits.rjust(width, "0")[-width:]


def bit_name(name, index):
    return f"{name}[{index}]"


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def expand(module, expression):
    kind = expression[0]
    if kind == "empty":
        return []
    if kind == "const":
        return ["1'b" + bit for bit in expression[1]]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(module, part)]
    _, name, msb, lsb = expression
    if msb is None:
        if name in module.wires:
            return [bit_name(name, index) for index in span(*module.wires[name])]
        return [name]
    return [bit_name(name, index) for index in span(msb, lsb)]


# CELL LIBRARY

class Library:
    def __init__(self, kit, macro_files):
        self.kit_dir = kit
        self.kit = {}            # name -> (file, [(pin, direction)], function)
        for file_name in KIT_FILES:
            path = kit / file_name
            if not path.is_file():
                raise CheckError(f"kit model {path} is missing")
            for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", path.read_text(),
                                     re.M | re.S):
                name, body = match.group(1), match.group(3)
                directions = {}
                for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                    for pin in declaration.group(2).split(","):
                        directions[pin.strip()] = declaration.group(1)
                pins = [(pin.strip(), directions.get(pin.strip())) for pin in match.group(2).split(",")]
                function = re.search(r"// Function\s*(.*?)\s*// Timing", body, re.S)
                gates = function.group(1).strip() if function else ""
                role = {"buf (Y, A);": "buffer", "not (Y, A);": "inverter"}.get(gates, "logic")
                self.kit[name] = (file_name, pins, role)
        self.macros = {}
        for path in macro_files:
            for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M):
                self.macros[name] = Path(path)

    def role(self, cell, lane=None):
        if lane is not None and cell == lane.name:
            return "lane"
        if SCAN_FLOP.match(cell):
            return "scan flop"
        if PLAIN_FLOP.match(cell):
            return "flop"
        if CLOCK_GATE.match(cell):
            return "clock gate"
        if PHYSICAL.match(cell):
            return "physical"
        if cell in self.macros:
            return "macro"
        match = FLAVOUR.match(cell)
        if match:
            entry = self.kit.get(match.group(1) + "_ASAP7_75t_R")
            if entry and entry[0] != KIT_SEQUENTIAL:
                return entry[2]
        return None


# TRACE

class Graph:
    def __init__(self, module, library, scan_out, lane=None):
        self.module = module
        self.scan_out = scan_out
        self.parent = {}
        for left, right in module.assigns:
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)

        self.loads = {}          # net -> [(instance index, pin bit)]
        self.pins = []           # instance index -> {pin bit: net}
        self.roles = []
        unknown = {}
        for index, (cell, name, connections, _) in enumerate(module.instances):
            role = library.role(cell, lane)
            if role is None:
                unknown[cell] = unknown.get(cell, 0) + 1
            self.roles.append(role)
            pins = {}
            for pin, expression in connections.items():
                bits = expand(module, expression)
                if role == "lane":
                    direction, msb, lsb = lane.ports.get(pin, (None, None, None))
                    names = [pin] if msb is None else [bit_name(pin, i) for i in span(msb, lsb)]
                    if direction is None or len(names) != len(bits):
                        raise CheckError(f"{module.name}: {name} pin {pin} does not match {cell}")
                else:
                    names = [pin] if len(bits) == 1 else [bit_name(pin, i) for i in span(len(bits) - 1, 0)]
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    pins[pin_bit] = net
                    self.loads.setdefault(net, []).append((index, pin_bit))
            self.pins.append(pins)
        if unknown:
            listing = ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items()))
            raise CheckError(f"{module.name}: no simulation model for {listing}")

        self.port_bits = {}      # net -> [output port bit]
        for port, (direction, msb, lsb) in module.ports.items():
            bits = [port] if msb is None else [bit_name(port, i) for i in span(msb, lsb)]
            if direction == "output":
                for bit in bits:
                    self.port_bits.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a.startswith("1'b"):
                a, b = b, a
            self.parent[a] = b

    def port_bits_of(self, port):
        direction, msb, lsb = self.module.ports.get(port, (None, None, None))
        if direction is None:
            return []
        return [port] if msb is None else [bit_name(port, i) for i in span(lsb, msb)]

    # Scan loads reached from a net through buffers and inverters, with the inversion on the way.
    def next_links(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversion = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            for bit in self.port_bits.get(net, []):
                if bit.split("[")[0] == self.scan_out:
                    found.append(("port", bit, inversion))
            for index, pin in self.loads.get(net, []):
                role = self.roles[index]
                if role in ("buffer", "inverter") and pin == "A":
                    output = self.pins[index].get("Y")
                    if output is not None:
                        stack.append((output, inversion ^ (role == "inverter")))
                elif role == "scan flop" and pin == "SI":
                    found.append(("flop", index, inversion))
                elif role == "lane" and pin.startswith("scan_in["):
                    found.append(("lane", (index, int(pin[8:-1])), inversion))
        return found


class Chain:
    def __init__(self, name):
        self.name = name
        self.length = 0
        self.inverted = 0
        self.flops = []          # own flops in order
        self.segments = []       # description of each stretch
        self.problem = None


def trace(graph, lane_chains, scan_in, scan_out):
    module = graph.module
    inputs = graph.port_bits_of(scan_in)
    outputs = graph.port_bits_of(scan_out)
    chains = []
    owner = {}
    lanes_used = {}
    for number, port in enumerate(inputs):
        chain = Chain(port)
        chains.append(chain)
        net = graph.find(port)
        run = 0
        while chain.problem is None:
            links = graph.next_links(net)
            if len(links) != 1:
                where = f"after {len(chain.flops)} own flops" + (f" ({module.instances[chain.flops[-1]][1]})"
                                                                if chain.flops else "")
                if not links:
                    chain.problem = f"{port} stops {where}: net {net} reaches no scan input or {scan_out}"
                else:
                    chain.problem = f"{port} forks {where}: net {net} reaches {describe(module, links)}"
                break
            kind, target, inversion = links[0]
            chain.inverted ^= inversion
            if kind == "port":
                if number >= len(outputs) or target != outputs[number]:
                    chain.problem = f"{port} ends at {target}, not at {bit_name(scan_out, number)}"
                break
            if kind == "flop":
                if target in owner:
                    chain.problem = (f"{port} reaches {module.instances[target][1]}, "
                                     f"already on {owner[target]}")
                    break
                owner[target] = port
                chain.flops.append(target)
                chain.length += 1
                chain.inverted ^= 1
                run += 1
                net = graph.pins[target].get("QN")
                if net is None:
                    chain.problem = f"{port}: QN of {module.instances[target][1]} is open"
                continue
            index, lane_number = target
            instance = module.instances[index][1]
            if run:
                chain.segments.append(f"{run} flops")
                run = 0
            key = (index, lane_number)
            if key in lanes_used:
                chain.problem = f"{port} enters {instance} chain {lane_number}, already on {lanes_used[key]}"
                break
            lanes_used[key] = port
            if lane_number >= len(lane_chains):
                chain.problem = f"{port} enters {instance} scan_in[{lane_number}], which has no chain"
                break
            lane_chain = lane_chains[lane_number]
            chain.length += lane_chain.length
            chain.inverted ^= lane_chain.inverted
            chain.segments.append(f"{instance}/{lane_number}")
            net = graph.pins[index].get(bit_name("scan_out", lane_number))
            if net is None:
                chain.problem = f"{port}: {instance} scan_out[{lane_number}] is open"
        if run:
            chain.segments.append(f"{run} flops")

    problems = [chain.problem for chain in chains if chain.problem]
    flops = [i for i, role in enumerate(graph.roles) if role in ("scan flop", "flop")]
    off_chain = [i for i in flops if i not in owner]
    if off_chain:
        plain = sum(1 for i in off_chain if graph.roles[i] == "flop")
        problems.append(f"{len(off_chain)} of {len(flops)} flops are on no chain "
                        f"({plain} without scan), first {module.instances[off_chain[0]][1]}")
    lanes = [i for i, role in enumerate(graph.roles) if role == "lane"]
    missed = [(i, n) for i in lanes for n in range(len(lane_chains)) if (i, n) not in lanes_used]
    if missed:
        index, number = missed[0]
        problems.append(f"{len(missed)} lane chains are on no chain, "
                        f"first {module.instances[index][1]} chain {number}")
    return chains, problems, len(flops)


def describe(module, links):
    names = []
    for kind, target, _ in links[:4]:
        if kind == "port":
            names.append(target)
        elif kind == "flop":
            names.append(f"SI of {module.instances[target][1]}")
        else:
            names.append(f"{module.instances[target[0]][1]} scan_in[{target[1]}]")
    return ", ".join(names) + (f" and {len(links) - 4} more" if len(links) > 4 else "")


# SIMULATION MODELS

def cell_models(cells, library):
    lines = ["`timescale 1ns/1ps", ""]
    sources = set()
    for cell in sorted(cells):
        role = library.role(cell)
        if role == "macro":
            continue
        if role == "physical":
            lines += [f"module {cell};", "endmodule", ""]
        # The kit's flop models race in a zero-delay netlist (a flop can take its neighbour's
        # new value at the same edge), so the flops are modelled here by their function.
        elif role == "scan flop":
            lines += [f"module {cell} (QN, D, SE, SI, CLK);", "  output reg QN;", "  input D, SE, SI, CLK;",
                      "  always @(posedge CLK) QN <= ~(SE ? SI : D);", "endmodule", ""]
        elif role == "flop":
            output, value = ("QN", "~D") if "HQN" in cell else ("Q", "D")
            lines += [f"module {cell} ({output}, D, CLK);", f"  output reg {output};", "  input D, CLK;",
                      f"  always @(posedge CLK) {output} <= {value};", "endmodule", ""]
        elif role == "clock gate":
            sources.add(ROOT / "sim" / f"{PROJECT_CLOCK_GATE}.sv")
            if cell != PROJECT_CLOCK_GATE:
                lines += [f"module {cell} (GCLK, ENA, SE, CLK);", "  output GCLK;", "  input ENA, SE, CLK;",
                          f"  {PROJECT_CLOCK_GATE} u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));",
                          "endmodule", ""]
        else:
            base = FLAVOUR.match(cell).group(1) + "_ASAP7_75t_R"
            file_name, pins, _ = library.kit[base]
            sources.add(library.kit_dir / file_name)
            if cell != base:
                names = [pin for pin, _ in pins]
                lines.append(f"module {cell} ({', '.join(names)});")
                lines += [f"  {direction} {pin};" for pin, direction in pins]
                lines.append(f"  {base} u_cell ({', '.join(f'.{pin}({pin})' for pin in names)});")
                lines += ["endmodule", ""]
    return "\n".join(lines), sources


def testbench(module, cycles, period, scan_in, scan_out, chains):
    connections = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        if port == "clk":
            value = "clk"
        elif port == "rst_n":
            value = "1'b1"
        elif port == "scan_en":
            value = "1'b1"
        elif port in (scan_in, scan_out):
            value = port
        elif direction == "output":
            value = ""
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    return f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};
  localparam real PERIOD = {period};

  logic clk = 1'b0;
  logic [{chains - 1}:0] {scan_in} = '0;
  wire [{chains - 1}:0] {scan_out};
  logic [{chains - 1}:0] pattern [CYCLES];
  int observed;

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  // Each line holds scan_out after as many rising edges as lines before it.
  initial begin
    $readmemb("pattern.mem", pattern);
    observed = $fopen("observed.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      {scan_in} = pattern[cycle];
      #(PERIOD / 4);
      $fdisplay(observed, "%b", {scan_out});
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
    $fclose(observed);
    $finish;
  end

endmodule
"""


def run(command, log, timeout, cwd=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (see {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed with code {result.returncode} (see {log})\n" + "\n".join(tail))


# COMMANDS

def load(args):
    for path in [args.lane] + ([args.top] if args.top else []):
        if not Path(path).is_file():
            raise CheckError(f"netlist {path} is missing")
    macro_files = sorted((ROOT / "sim").glob("fakeram*.sv"))
    library = Library(Path(args.kit), macro_files)
    lane_netlist = Netlist(args.lane)
    if args.lane_module not in lane_netlist.modules:
        raise CheckError(f"{args.lane} has no module {args.lane_module}")
    lane = lane_netlist.modules[args.lane_module]
    top = None
    if args.top:
        top_netlist = Netlist(args.top)
        if args.top_module not in top_netlist.modules:
            raise CheckError(f"{args.top} has no module {args.top_module}")
        if args.lane_module in top_netlist.modules:
            raise CheckError(f"{args.top} defines {args.lane_module} itself")
        top = top_netlist.modules[args.top_module]
    return library, lane_netlist, lane, top


def trace_lane(lane, library, args):
    graph = Graph(lane, library, args.scan_out)
    return graph, trace(graph, [], args.scan_in, args.scan_out)


class Report:
    def __init__(self, path):
        self.stream = open(path, "w")

    def __call__(self, line):
        print(line, flush=True)
        self.stream.write(line + "\n")
        self.stream.flush()


def check(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    say = Report(out / "report.txt")
    try:
        return shift(args, out, say)
    except CheckError as error:
        say(f"ERROR {error}")
        return 2


def shift(args, out, say):
    started = time.time()
    library, _, lane, top = load(args)

    _, (lane_chains, problems, lane_flops) = trace_lane(lane, library, args)
    lane_problems = [f"{lane.name}: {problem}" for problem in problems]
    expected = args.chains if args.chains else (8 if top else 4)
    chains, problems = lane_chains, list(lane_problems)
    flops = lane_flops
    level = lane
    if top is not None:
        if len(lane_chains) != 4 or lane_problems:
            problems.append(f"{lane.name} must trace cleanly before the top")
        graph = Graph(top, library, args.scan_out, lane)
        chains, top_problems, flops = trace(graph, lane_chains, args.scan_in, args.scan_out)
        problems += top_problems
        level = top
        lanes = sum(1 for role in graph.roles if role == "lane")
        say(f"trace: {lanes} instances of {lane.name}, {lane_flops} flops on its chains")
    if not chains:
        problems.append(f"{level.name} has no {args.scan_in} port")
    elif len(chains) != expected:
        problems.append(f"{level.name} has {len(chains)} chains, {expected} expected")
    if args.scan_out not in level.ports:
        problems.append(f"{level.name} has no {args.scan_out} port")

    say(f"trace: {level.name}, {len(chains)} chains, {flops} own flops, {time.time() - started:.1f} s")
    for chain in chains:
        stretch = " + ".join(chain.segments) if top is not None else ""
        parity = "inverted" if chain.inverted else "true"
        say(f"  {chain.name:12} {chain.length:6} flops  {parity:8}  {stretch}".rstrip())
    if problems:
        for problem in problems:
            say(f"TRACE FAIL {problem}")
        say(f"0 of {expected} chains passed (trace failed, not simulated)")
        return 1

    # PATTERN
    longest = max(chain.length for chain in chains)
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in chains] for _ in range(cycles)]
    (out / "pattern.mem").write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in pattern))

    # BENCH AND MODELS
    cells = {instance[0] for instance in lane.instances}
    if top is not None:
        cells |= {instance[0] for instance in top.instances if instance[0] != lane.name}
    models, sources = cell_models(cells, library)
    (out / "cells.sv").write_text(models)
    (out / "scan_shift_tb.sv").write_text(
        testbench(level, cycles, args.period_ns, args.scan_in, args.scan_out, len(chains)))
    macros = sorted({str(library.macros[cell]) for cell in cells if library.role(cell) == "macro"})
    files = [str(out / "cells.sv")] + sorted(str(s) for s in sources) + macros + [str(Path(args.lane).resolve())]
    if top is not None:
        files.append(str(Path(args.top).resolve()))
    files.append(str(out / "scan_shift_tb.sv"))

    # COMPILE AND RUN
    compiled = time.time()
    observed_file = out / "observed.txt"
    if observed_file.exists():
        observed_file.unlink()
    if args.simulator == "verilator":
        shutil.rmtree(out / "obj_dir", ignore_errors=True)
        # Unknowns become random values in a two-state simulator, so initial flop state and
        # X from the macros are drawn per seed and cannot reproduce the pattern by chance.
        run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
             "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--Mdir", str(out / "obj_dir"), "-o", "scan_shift_sim",
             *files], out / "compile.log", args.timeout)
        compiled_end = time.time()
        run([str(out / "obj_dir" / "scan_shift_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
            out / "sim.log", args.timeout, cwd=out)
    else:
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(out / "scan_shift.vvp"), *files],
            out / "compile.log", args.timeout)
        compiled_end = time.time()
        run(["vvp", "-n", str(out / "scan_shift.vvp")], out / "sim.log", args.timeout, cwd=out)
    simulated = time.time()
    say(f"simulation: {args.simulator}, {cycles} cycles at {args.period_ns} ns, compile "
          f"{compiled_end - compiled:.0f} s, run {simulated - compiled_end:.0f} s")

    # COMPARE
    if not observed_file.exists():
        raise CheckError(f"simulation wrote no {observed_file}")
    lines = observed_file.read_text().split()
    if len(lines) != cycles or any(len(line) != len(chains) for line in lines):
        raise CheckError(f"{observed_file} has {len(lines)} lines, {cycles} expected")
    passed = 0
    say(f"  {'chain':12} {'traced':>6}  {'parity':8}  {'delay':>6}  {'unknown':>7}  result")
    for number, chain in enumerate(chains):
        sent = [row[number] for row in pattern]
        seen = [line[len(chains) - 1 - number] for line in lines]
        delay, inverted = observed_delay(sent, seen, cycles - args.margin)
        unknown = sum(1 for bit in seen[chain.length:] if bit not in "01")
        leading = next((t for t, bit in enumerate(seen) if bit in "01"), len(seen))
        good = delay == chain.length and inverted == chain.inverted and unknown == 0
        passed += good
        shown = "none" if delay is None else str(delay)
        parity = "inverted" if chain.inverted else "true"
        note = "" if good else f"  ({describe_failure(sent, seen, chain, unknown)})"
        say(f"  {chain.name:12} {chain.length:6}  {parity:8}  {shown:>6}  {leading:7}  "
            f"{'PASS' if good else 'FAIL'}{note}")
    say(f"{passed} of {len(chains)} chains passed, {time.time() - started:.0f} s in all")
    return 0 if passed == len(chains) == expected else 1


# The smallest delay at which every later output bit is the input bit that many cycles before,
# all true or all inverted.
def observed_delay(sent, seen, last):
    for delay in range(last + 1):
        for inverted in (0, 1):
            if all(seen[t] == str(sent[t - delay] ^ inverted) for t in range(delay, len(seen))):
                return delay, inverted
    return None, None


def describe_failure(sent, seen, chain, unknown):
    if unknown:
        return f"{unknown} unknown bits after {chain.length} cycles"
    wrong = [t for t in range(chain.length, len(seen)) if seen[t] != str(sent[t - chain.length] ^ chain.inverted)]
    if not wrong:
        return "parity differs"
    return f"{len(wrong)} of {len(seen) - chain.length} bits differ, first at cycle {wrong[0]}"


def corrupt(args):
    library, netlist, lane, _ = load(args)
    graph, (chains, problems, _) = trace_lane(lane, library, args)
    if problems or len(chains) < 3:
        raise CheckError("the netlist to corrupt must trace cleanly: " + "; ".join(problems))
    edits = []
    if args.fault == "swap-si":
        first, second = chains[0], chains[1]
        flop_a = first.flops[len(first.flops) // 2]
        flop_b = second.flops[len(second.flops) // 2]
        span_a, span_b = lane.instances[flop_a][3]["SI"], lane.instances[flop_b][3]["SI"]
        text_a, text_b = netlist.text[slice(*span_a)], netlist.text[slice(*span_b)]
        edits = [(span_a, text_b), (span_b, text_a)]
        print(f"corrupt: swapped SI of {lane.instances[flop_a][1]} ({first.name} flop "
              f"{len(first.flops) // 2 + 1}) and {lane.instances[flop_b][1]} ({second.name} flop "
              f"{len(second.flops) // 2 + 1})")
    else:
        chain = chains[2]
        flop = chain.flops[len(chain.flops) // 2]
        edits = [(lane.instances[flop][3]["SE"], "1'b0")]
        print(f"corrupt: SE of {lane.instances[flop][1]} ({chain.name} flop {len(chain.flops) // 2 + 1}) "
              f"tied low")
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


def netlist(args):
    if not Path(args.odb).is_file():
        raise CheckError(f"database {args.odb} is missing")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    script = out.with_suffix(".tcl")
    script.write_text(f"read_db {Path(args.odb).resolve()}\nwrite_verilog {out.resolve()}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", str(args.jobs), "-exit", str(script)],
        out.with_suffix(".log"), args.timeout)
    if not out.is_file():
        raise CheckError(f"openroad wrote no {out}")
    print(f"netlist: {out} from {args.odb}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the flow's netlists.")
    commands = parser.add_subparsers(dest="command", required=True)

    check_parser = commands.add_parser("check")
    corrupt_parser = commands.add_parser("corrupt")
    for sub in (check_parser, corrupt_parser):
        sub.add_argument("--lane", required=True, help="netlist holding the lane module")
        sub.add_argument("--lane-module", default="ppu_lane")
        sub.add_argument("--scan-in", default="scan_in")
        sub.add_argument("--scan-out", default="scan_out")
        sub.add_argument("--kit", default=str(KIT_MODELS))
        sub.add_argument("--top")
        sub.add_argument("--top-module", default="volcano_ppu")
        sub.add_argument("--out", required=True)
    check_parser.add_argument("--chains", type=int, help="expected chains, 4 for the lane and 8 for the top")
    check_parser.add_argument("--margin", type=int, default=64)
    check_parser.add_argument("--seed", type=int, default=1)
    check_parser.add_argument("--period-ns", type=float, default=10.0)
    check_parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    check_parser.add_argument("--jobs", type=int, default=2)
    check_parser.add_argument("--timeout", type=int, default=3600)
    corrupt_parser.add_argument("--fault", choices=["swap-si", "scan-enable"], required=True)

    netlist_parser = commands.add_parser("netlist")
    netlist_parser.add_argument("--odb", required=True)
    netlist_parser.add_argument("--out", required=True)
    netlist_parser.add_argument("--jobs", type=int, default=2)
    netlist_parser.add_argument("--timeout", type=int, default=600)

    args = parser.parse_args()
    try:
        return {"check": check, "corrupt": corrupt, "netlist": netlist}[args.command](args)
    except CheckError as error:
        print(f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
