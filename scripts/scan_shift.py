#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MACROS = ["rtl/models/fakeram_256x64.v", "rtl/models/fakeram_256x128.v", "rtl/models/fakeram7_128x64.v"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
HELD_HIGH = {"rst_n", "hresetn", "scan_en", "test_mode"}
CLOCKS = {"clk", "hclk"}

TOKEN = re.compile(r"\s*(?:(\\\S+)|(\d+'[bB][01xXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S))")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Failure(Exception):
    pass


def kind(cell):
    if cell.startswith("SDFH"):
        return "scan"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "storage"
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "logic"


# NETLIST READER
# Reads the structural Verilog that OpenROAD writes: port and wire
# declarations, assigns and instances with named connections.
def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    found = []
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, other = match.groups()
        if escaped:
            word = escaped[1:]
            found.append(("name", word if SIMPLE.match(word) else "\\" + word))
        elif constant:
            found.append(("constant", constant))
        elif name:
            found.append(("name", name))
        elif number:
            found.append(("number", int(number)))
        elif other:
            found.append(("mark", other))
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            context = " ".join(str(item[1]) for item in self.items[max(0, self.at - 6):self.at + 3])
            raise Failure(f"{self.path}: cannot parse near '{context}'")
        self.at += 1
        return token[1]

    def expression(self):
        if self.peek() == ("mark", "{"):
            self.take()
            parts = [self.expression()]
            while self.peek() == ("mark", ","):
                self.take()
                parts.append(self.expression())
            self.take("mark", "}")
            return ("concat", parts)
        if self.peek()[0] == "constant":
            return ("constant", self.take())
        name = self.take("name")
        if self.peek() == ("mark", "["):
            self.take()
            high = self.take("number")
            low = high
            if self.peek() == ("mark", ":"):
                self.take()
                low = self.take("number")
            self.take("mark", "]")
            return ("select", name, high, low)
        return ("name", name)

    def module(self):
        name = self.take("name")
        module = {"name": name, "ports": [], "ranges": {}, "directions": {}, "assigns": [], "instances": []}
        self.take("mark", "(")
        while self.peek() != ("mark", ")"):
            self.take("name")
            if self.peek() != ("mark", ")"):
                self.take("mark", ",")
        self.take("mark", ")")
        self.take("mark", ";")
        while True:
            word = self.take("name")
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bits = None
                if self.peek() == ("mark", "["):
                    self.take()
                    high = self.take("number")
                    self.take("mark", ":")
                    low = self.take("number")
                    self.take("mark", "]")
                    bits = (high, low)
                while True:
                    net = self.take("name")
                    if bits:
                        module["ranges"][net] = bits
                    if word != "wire":
                        module["ports"].append(net)
                        module["directions"][net] = word
                    if self.peek() == ("mark", ";"):
                        self.take()
                        break
                    self.take("mark", ",")
            elif word == "assign":
                target = self.expression()
                self.take("mark", "=")
                source = self.expression()
                self.take("mark", ";")
                module["assigns"].append((target, source))
            else:
                instance = self.take("name")
                pins = {}
                self.take("mark", "(")
                while self.peek() != ("mark", ")"):
                    self.take("mark", ".")
                    pin = self.take("name")
                    self.take("mark", "(")
                    pins[pin] = None if self.peek() == ("mark", ")") else self.expression()
                    self.take("mark", ")")
                    if self.peek() != ("mark", ")"):
                        self.take("mark", ",")
                self.take("mark", ")")
                self.take("mark", ";")
                module["instances"].append((word, instance, pins))

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("name", "module")
            module = self.module()
            if module["name"] in found:
                raise Failure(f"{self.path}: module {module['name']} is defined twice")
            found[module["name"]] = module
        return found


def bus_bits(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# FLAT DESIGN
class Design:
    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []       # (scope, name, cell, {pin: [net]})
        self.constants = 0
        self.top = modules[top]
        self.modules = modules
        self.flatten(top, ())
        self.resolve()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, scope, expression, ranges):
        form = expression[0]
        if form == "concat":
            return [bit for part in expression[1] for bit in self.bits(scope, part, ranges)]
        if form == "constant":
            width, value = expression[1].split("'")
            digits = value[1:].replace("_", "").rjust(int(width), "0")
            found = []
            for digit in digits[-int(width):]:
                self.constants += 1
                found.append(("constant", digit, self.constants))
            return found
        if form == "select":
            _, name, high, low = expression
            step = -1 if high >= low else 1
            return [(scope, f"{name}[{bit}]") for bit in range(high, low + step, step)]
        return [(scope, bit) for bit in bus_bits(expression[1], ranges)]

    def flatten(self, name, scope):
        module = self.modules[name]
        ranges = module["ranges"]
        for target, source in module["assigns"]:
            targets, sources = self.bits(scope, target, ranges), self.bits(scope, source, ranges)
            if len(targets) != len(sources):
                raise Failure(f"assign of unequal widths in {name}")
            for first, second in zip(targets, sources):
                self.join(first, second)
        for cell, instance, pins in module["instances"]:
            instance = instance.lstrip("\\")
            connections = {pin: self.bits(scope, value, ranges) for pin, value in pins.items() if value}
            if cell in self.modules:
                child = self.modules[cell]
                inner = scope + (instance,)
                for pin, nets in connections.items():
                    if pin not in child["directions"]:
                        raise Failure(f"{instance} connects {pin}, which {cell} lacks")
                    ports = [(inner, bit) for bit in bus_bits(pin, child["ranges"])]
                    if len(ports) != len(nets):
                        raise Failure(f"{instance} connects {len(nets)} bits to {cell} port {pin} of {len(ports)}")
                    for first, second in zip(ports, nets):
                        self.join(first, second)
                self.flatten(cell, inner)
            else:
                self.cells.append((scope, instance, cell, connections))

    def resolve(self):
        self.loads = {}
        self.driver = {}
        self.ports = {}
        for index, (scope, name, cell, connections) in enumerate(self.cells):
            for pin, nets in connections.items():
                nets = [self.find(net) for net in nets]
                connections[pin] = nets
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (index, pin)
                    else:
                        self.loads.setdefault(net, []).append((index, pin))
        for port in self.top["ports"]:
            for bit in bus_bits(port, self.top["ranges"]):
                self.ports.setdefault(self.find(((), bit)), []).append(bit)

    def net(self, index, pin):
        nets = self.cells[index][3].get(pin)
        return nets[0] if nets else None

    def path(self, index):
        scope, name = self.cells[index][:2]
        return "/".join(scope + (name,))


# CHAIN TRACE
# Scan inputs and scan outputs that a net reaches through buffers and inverters
def scan_targets(design, net):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.ports.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, inverters))
        for index, pin in design.loads.get(net, []):
            role = kind(design.cells[index][2])
            if role == "scan" and pin == "SI":
                found.append(("flop", index, inverters))
            elif role in ("buffer", "inverter") and pin == "A":
                output = design.net(index, "Y")
                if output is not None:
                    stack.append((output, inverters + (role == "inverter")))
    return found


def clock_root(design, index):
    net = design.net(index, "CLK")
    for _ in range(64):
        if net is None:
            return None
        for port in design.ports.get(net, []):
            if design.top["directions"].get(port.split("[")[0]) == "input":
                return port
        if net not in design.driver:
            return None
        source, _ = design.driver[net]
        role = kind(design.cells[source][2])
        if role in ("buffer", "inverter"):
            net = design.net(source, "A")
        elif role == "gate":
            net = design.net(source, "CLK")
        else:
            return None
    return None


# Members of one chain, each with the count of inverters before its SI
def trace_chain(design, port):
    net = design.find(((), port))
    members = []
    inverters = 0
    visited = set()
    while True:
        targets = scan_targets(design, net)
        if not targets:
            raise Failure(f"chain from {port} is cut after {len(members)} flops"
                          + (f" at {design.path(members[-1][0])}" if members else ""))
        if len(targets) > 1:
            names = [target[1] if target[0] == "port" else design.path(target[1]) for target in targets]
            raise Failure(f"chain from {port} forks after {len(members)} flops into {', '.join(names[:4])}")
        form, item, passed = targets[0]
        inverters += passed
        if form == "port":
            return members, item, inverters
        if item in visited:
            raise Failure(f"chain from {port} loops back to {design.path(item)}")
        visited.add(item)
        members.append((item, inverters))
        net = design.net(item, "QN")
        if net is None:
            raise Failure(f"chain from {port} ends at {design.path(item)}, whose QN is open")


# Synchronizer flops, completed through the stages that they feed as scan
# insertion does, and the first stage of each
def synchronizer_flops(design, paths, stages):
    flops, first = set(), set()
    for path in paths:
        group = [index for index, (scope, name, cell, _) in enumerate(design.cells)
                 if not scope and name.startswith(path + ".") and kind(cell) in ("storage", "scan")]
        while group and len(group) < stages:
            loads = stage_loads(design, design.net(group[-1], "QN"))
            if len(loads) != 1:
                break
            group.append(loads[0])
        outputs = {design.net(index, "QN") for index in group}
        for index in group:
            flops.add(index)
            if not feeds_from(design, design.net(index, "D"), outputs):
                first.add(index)
    return flops, first


def stage_loads(design, net):
    found, stack = [], [net]
    while stack:
        net = stack.pop()
        for index, pin in design.loads.get(net, []):
            role = kind(design.cells[index][2])
            if role in ("storage", "scan") and pin == "D":
                found.append(index)
            elif role in ("buffer", "inverter") and pin == "A":
                stack.append(design.net(index, "Y"))
    return found


def feeds_from(design, net, sources):
    for _ in range(64):
        if net in sources:
            return True
        if net not in design.driver:
            return False
        index, _ = design.driver[net]
        if kind(design.cells[index][2]) not in ("buffer", "inverter"):
            return False
        net = design.net(index, "A")
    return False


def settings(level):
    text = open(f"flow/settings/{level}.tcl").read()
    chains = re.search(r"^set scan_chains \{([^}]*)\}", text, re.M)
    stages = re.search(r"^set sync_stages (\d+)", text, re.M)
    if not chains or not stages:
        raise Failure(f"flow/settings/{level}.tcl gives no scan_chains or sync_stages")
    words = chains.group(1).split()
    clocks = [clock for clock, count in zip(words[::2], words[1::2]) for _ in range(int(count))]
    return clocks, int(stages.group(1))


def port_index(port):
    return int(re.search(r"\[(\d+)\]", port).group(1)) if "[" in port else 0


def check_structure(design, level, sync_paths, problems):
    clocks, stages = settings(level)
    lane_clocks, _ = settings("crx_lane")
    inputs = bus_bits("scan_in", design.top["ranges"])
    chains = []
    for port in sorted(inputs, key=port_index):
        try:
            members, end, inverters = trace_chain(design, port)
        except Failure as error:
            problems.append(f"FAIL chain {port_index(port)}: {error}")
            continue
        chains.append({"index": port_index(port), "members": members, "end": end, "inverters": inverters})

    # Expected clock of each chain
    own = [chain for chain in chains if all(not design.cells[i][0] for i, _ in chain["members"])]
    expected = {chain["index"]: clock for chain, clock in zip(own, clocks)}
    lanes = [instance.lstrip("\\") for cell, instance, _ in design.top["instances"] if cell in design.modules]
    entries = {}
    for lane in lanes:
        for bit, clock in enumerate(lane_clocks):
            for _, item, _ in scan_targets(design, design.find(((lane,), f"scan_in[{bit}]"))):
                entries[item] = clock
    for chain in chains:
        if chain not in own and chain["members"]:
            expected[chain["index"]] = entries.get(chain["members"][0][0])
    total = len(clocks) + len(lanes) * len(lane_clocks)
    if len(inputs) != total or len(chains) != len(inputs):
        problems.append(f"FAIL {len(chains)} chains traced on {len(inputs)} scan inputs, the settings give {total}")
    if len(own) != len(clocks):
        problems.append(f"FAIL {len(own)} chains of {level} itself, the settings give {len(clocks)}")

    synchronizers, first_stages = synchronizer_flops(design, sync_paths, stages)
    on_chain = set()
    for chain in chains:
        index = chain["index"]
        if port_index(chain["end"]) != index:
            problems.append(f"FAIL chain {index}: scan_in[{index}] reaches {chain['end']}")
        if not chain["members"]:
            problems.append(f"FAIL chain {index}: holds no flop")
            continue
        roots = sorted({clock_root(design, i) or "no clock port" for i, _ in chain["members"]})
        chain["clock"] = ", ".join(roots)
        if len(roots) > 1:
            problems.append(f"FAIL chain {index}: mixes clocks {chain['clock']}")
        elif chain["clock"] != expected.get(index):
            problems.append(f"FAIL chain {index}: runs on {chain['clock']}, the settings give {expected.get(index)}")
        for i, _ in chain["members"]:
            if i in synchronizers:
                place = "ends on" if i == chain["members"][-1][0] else "holds"
                stage = "first stage" if i in first_stages else "stage"
                problems.append(f"FAIL chain {index}: {place} synchronizer {stage} {design.path(i)}")
        on_chain.update(i for i, _ in chain["members"])
    if sync_paths and len(synchronizers) != stages * len(sync_paths):
        problems.append(f"FAIL found {len(synchronizers)} synchronizer flops for {len(sync_paths)} synchronizers")

    for index, (scope, name, cell, _) in enumerate(design.cells):
        role = kind(cell)
        if role == "scan" and index not in on_chain:
            problems.append(f"FAIL scan flop {design.path(index)} is on no chain")
        if role == "storage" and index not in synchronizers:
            problems.append(f"FAIL {cell} {design.path(index)} is neither a scan flop nor a synchronizer")
    return chains


# SHIFT SIMULATION
# The kit's SDFH model holds its state on int_fwire_IQN, which drives QN.
def hierarchical(design, index):
    scope, name = design.cells[index][:2]
    parts = [part if SIMPLE.match(part) else "\\" + part + " " for part in scope + (name,)]
    return "dut." + ".".join(parts) + ".int_fwire_IQN"


def testbench(design, level, chains, width, cycles, folder):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append("  reg clk = 1'b1;")
    lines.append(f"  reg [{width - 1}:0] scan_in = {width}'d0;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append(f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];")
    lines += ["  integer cycle;", "  integer trace;", "  integer state;", "", "  always #5 clk = ~clk;", ""]
    connections = []
    for port in design.top["ports"]:
        direction = design.top["directions"][port]
        if port in CLOCKS:
            connections.append(f".{port}(clk)")
        elif port in HELD_HIGH:
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({len(bus_bits(port, design.top['ranges']))}'d0)")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines += ["  );", "", "  initial begin"]
    lines.append(f'    $readmemb("{folder}/stimulus.mem", stimulus);')
    lines.append(f'    trace = $fopen("{folder}/scan_out.txt");')
    lines.append(f'    state = $fopen("{folder}/state.txt");')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines += ["      @(negedge clk);", '      $fwrite(trace, "%b\\n", scan_out);', "      scan_in = stimulus[cycle];", "    end"]
    lines += ["    @(negedge clk);", '    $fwrite(trace, "%b\\n", scan_out);']
    for chain in chains:
        lines.append(f'    $fwrite(state, "{chain["index"]} ");')
        for index, _ in chain["members"]:
            lines.append(f'    $fwrite(state, "%b", {hierarchical(design, index)});')
        lines.append('    $fwrite(state, "\\n");')
    lines += ["    $fclose(trace);", "    $fclose(state);", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def simulate(design, level, chains, netlists, folder, seed, timing):
    width = len(bus_bits("scan_in", design.top["ranges"]))
    longest = max(len(chain["members"]) for chain in chains)
    pulse = longest
    cycles = pulse + 1 + longest

    # Stimulus: zeros until every chain is defined, one pulse, then a random
    # load. Each chain shows the pulse before its first loaded bit reaches
    # scan_out. Random bits fill the last shifts of each chain only, which
    # keeps the short lane chains quiet while the top chains load.
    generator = random.Random(seed)
    rows = [[0] * width for _ in range(cycles)]
    for chain in chains:
        rows[pulse][chain["index"]] = 1
        for cycle in range(cycles - len(chain["members"]), cycles):
            rows[cycle][chain["index"]] = generator.randint(0, 1)
    with open(f"{folder}/stimulus.mem", "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(f"{folder}/scan_shift_tb.v", "w") as handle:
        handle.write(testbench(design, level, chains, width, cycles, folder))

    # Kit models are RVT only, so the LVT and SLVT cells take the RVT names.
    sources = []
    for netlist, name in zip(netlists, [level, "crx_lane"]):
        copy = f"{folder}/{name}_rvt.v"
        text = open(netlist).read()
        with open(copy, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
        sources.append(copy)
    models = sorted(os.path.join(MODELS, name) for name in os.listdir(MODELS)
                    if name.startswith("asap7sc7p5t_") or name == "empty.v")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", f"{folder}/scan_shift.vvp",
               f"{folder}/scan_shift_tb.v", *models, *MACROS, *sources]
    start = time.time()
    run(command, f"{folder}/compile.log")
    timing["compile"] = time.time() - start
    start = time.time()
    run(["vvp", "-n", f"{folder}/scan_shift.vvp"], f"{folder}/simulation.log")
    timing["simulation"] = time.time() - start

    records = [line.strip() for line in open(f"{folder}/scan_out.txt")]
    states = dict(line.split() for line in open(f"{folder}/state.txt") if line.strip())
    if len(records) != cycles + 1:
        raise Failure(f"simulation wrote {len(records)} of {cycles + 1} scan_out samples")
    return rows, records, states, pulse, cycles


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        tail = open(log).read().splitlines()[-10:]
        raise Failure(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def judge(design, chains, rows, records, states, pulse, cycles, problems):
    width = len(rows[0])
    for chain in chains:
        index = chain["index"]
        length = len(chain["members"])
        flip = (length + chain["inverters"]) % 2
        column = width - 1 - index
        window = [records[cycle][column] for cycle in range(pulse, pulse + length + 1)]
        quiet = str(flip)
        marks = [shift for shift, bit in enumerate(window) if bit != quiet]
        chain["flush"] = marks
        if marks != [length] or window[length] != str(1 - flip):
            seen = ", ".join(f"{window[shift]} after {shift}" for shift in marks[:4]) or "none"
            problems.append(f"FAIL chain {index}: flush pulse expected as {1 - flip} after {length} shifts "
                            f"on a quiet {quiet}, seen {seen}")

        bits = states.get(str(index), "")
        if len(bits) != length:
            problems.append(f"FAIL chain {index}: read {len(bits)} flop states of {length}")
            continue
        wrong = []
        for position, ((cell, inverters), bit) in enumerate(zip(chain["members"], bits), start=1):
            loaded = rows[cycles - position][index]
            expected = loaded ^ ((position + inverters) % 2)
            if bit != str(expected):
                wrong.append(f"{position} {design.path(cell)} holds {bit}, expected {expected}")
        chain["wrong"] = len(wrong)
        if wrong:
            problems.append(f"FAIL chain {index}: {len(wrong)} of {length} flops out of order, first "
                            + "; ".join(wrong[:3]))


def check(args):
    start = time.time()
    timing = {}
    folder = os.path.abspath(args.out or f"build/scan/{args.level}")
    os.makedirs(folder, exist_ok=True)
    netlists = [args.netlist] + ([args.lane] if args.level == "crx_top" else [])
    modules = {}
    for netlist in netlists:
        for name, module in Reader(netlist).modules().items():
            if name in modules:
                raise Failure(f"module {name} is defined in more than one netlist")
            modules[name] = module
    if args.level not in modules:
        raise Failure(f"no module {args.level} in {args.netlist}")
    design = Design(modules, args.level)
    sync_file = args.sync or f"build/{args.level}/sync_instances.txt"
    sync_paths = open(sync_file).read().split()

    problems = []
    chains = check_structure(design, args.level, sync_paths, problems)
    timing["trace"] = time.time() - start
    for chain in chains:
        lane = design.cells[chain["members"][0][0]][0] if chain["members"] else ()
        where = f" through {'/'.join(lane)}" if lane else ""
        print(f"scan: chain {chain['index']} scan_in[{chain['index']}] to {chain['end']}{where} on "
              f"{chain.get('clock')}: {len(chain['members'])} flops, {chain['inverters']} inverters")
    if problems:
        print("\n".join(problems))
        print(f"SCAN SHIFT FAIL {args.level}: the chains are not sound, nothing simulated")
        return 1

    rows, records, states, pulse, cycles = simulate(design, args.level, chains, netlists, folder, args.seed, timing)
    judge(design, chains, rows, records, states, pulse, cycles, problems)
    for chain in chains:
        flush = ", ".join(map(str, chain["flush"][:4])) + (" ..." if len(chain["flush"]) > 4 else "")
        print(f"scan: chain {chain['index']} flush pulse after {flush or 'no'} shifts, "
              f"{len(chain['members']) - chain.get('wrong', 0)} of {len(chain['members'])} flops in order")
    total = sum(len(chain["members"]) for chain in chains)
    print(f"scan: {args.level} took {time.time() - start:.0f} s (trace {timing['trace']:.0f} s, "
          f"compile {timing['compile']:.0f} s, {cycles} shifts in {timing['simulation']:.0f} s)")
    if problems:
        print("\n".join(problems))
        print(f"SCAN SHIFT FAIL {args.level}: {len(problems)} failures")
        return 1
    print(f"SCAN SHIFT PASS {args.level}: {len(chains)} chains, {total} flops")
    return 0


# BAD COPY FOR THE SELF-TEST
def corrupt(args):
    modules = Reader(args.netlist).modules()
    design = Design(modules, args.level)
    members, _, _ = trace_chain(design, "scan_in[0]")
    middle = len(members) // 2
    first, second = members[middle][0], members[middle + 2][0]
    text = open(args.netlist).read()

    def block(index):
        name = design.cells[index][1]
        written = re.escape(name if SIMPLE.match(name) else "\\" + name + " ")
        match = re.search(r"^ *\S+ +" + written + r"\s*\(.*?\);", text, re.S | re.M)
        if not match:
            raise Failure(f"instance {name} not found in {args.netlist}")
        return match

    if args.kind == "swap":
        one, two = block(first), block(second)
        pin = re.compile(r"\.SI\(([^()]*)\)")
        swapped_one = pin.sub(lambda _: f".SI({pin.search(two.group(0)).group(1)})", one.group(0))
        swapped_two = pin.sub(lambda _: f".SI({pin.search(one.group(0)).group(1)})", two.group(0))
        spans = sorted([(one.span(), swapped_one), (two.span(), swapped_two)], reverse=True)
        for (begin, end), replacement in spans:
            text = text[:begin] + replacement + text[end:]
        print(f"scan: SI of {design.path(first)} and {design.path(second)} swapped")
    else:
        one = block(first)
        replacement = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", one.group(0))
        text = text[:one.start()] + replacement + text[one.end():]
        print(f"scan: SE of {design.path(first)} tied low")
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    shift = commands.add_parser("check")
    shift.add_argument("level", choices=["crx_lane", "crx_top"])
    shift.add_argument("netlist", nargs="?")
    shift.add_argument("--lane", default="build/signoff/crx_lane/layout/final.v")
    shift.add_argument("--sync", help="synchronizer instances, one a line")
    shift.add_argument("--out")
    shift.add_argument("--seed", type=int, default=1)
    bad = commands.add_parser("corrupt")
    bad.add_argument("kind", choices=["swap", "enable"])
    bad.add_argument("level", choices=["crx_lane", "crx_top"])
    bad.add_argument("netlist")
    bad.add_argument("output")
    args = parser.parse_args()
    try:
        if args.command == "corrupt":
            return corrupt(args)
        args.netlist = args.netlist or f"build/signoff/{args.level}/layout/final.v"
        return check(args)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"SCAN SHIFT ERROR: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
