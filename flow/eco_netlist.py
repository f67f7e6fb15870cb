import argparse
import gzip
import os
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# LIBERTY


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"inputs": set(), "outputs": set(), "functions": {}})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    cells[cell]["inputs" if match.group(1) == "input" else "outputs"].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    cells[cell]["functions"][pin] = match.group(1)
    return cells


# An output that depends on a state variable (a flop or latch) gets None.
def compile_function(text, inputs):
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    if not names <= inputs:
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(f"({expression}) & MASK", text, "eval")


# NETLISTS
# A netlist is held as instances {name: (master, {pin: net})}, the input and
# output ports, and the direction of every macro pin seen in the database.


def plain(name):
    return name.replace("\\", "")


def read_dump(path):
    instances = {}
    outputs = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                _, name, master = fields
                instances[name] = (master, {})
            elif fields[0] == "pin":
                _, name, pin, direction, net = fields
                instances[name][1][pin] = net
                if direction == "OUTPUT":
                    outputs.setdefault(instances[name][0], set()).add(pin)
            elif fields[0] == "port":
                _, name, direction, net = fields
                ports[name] = (direction, net)
    return instances, outputs, ports


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\[|\]|\{|\}|\(|\)|,|\.|;|:|\d+|=")


# A flat gate netlist as yosys write_verilog gives it
def read_verilog(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    ranges = {}
    ports = {}
    instances = {}
    assigns = []
    position = 0

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits += expression()
            position += 1
            return bits
        position += 1
        if "'" in token:
            size, value = token.split("'")
            number = int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0]])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = plain(token)
        if position < len(tokens) and tokens[position] == "[":
            index = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if index >= low else 1
                return [f"{name}[{bit}]" for bit in range(index, low + step, step)]
            position += 3
            return [f"{name}[{index}]"]
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "wire", "inout"):
            position += 1
            bounds = None
            if tokens[position] == "[":
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    if bounds:
                        ranges[name] = bounds
                    if token != "wire":
                        ports[name] = token
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            assigns += list(zip(left, right))
        elif token in ("module", "endmodule"):
            while token == "module" and tokens[position] != ";":
                position += 1
            position += 1
        elif position + 2 < len(tokens) and tokens[position + 2] == "(":
            master = token
            name = plain(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    bits = expression() if tokens[position] != ")" else []
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                else:
                    position += 1
            position += 2
            instances[name] = (master, pins)
        else:
            position += 1
    port_bits = {}
    for name, direction in ports.items():
        if name in ranges:
            msb, lsb = ranges[name]
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                port_bits[f"{name}[{bit}]"] = direction
        else:
            port_bits[name] = direction
    return instances, port_bits, assigns


# SIMULATION
# Every register output, macro output and input port is a leaf with a word
# of random bits, the same word in both netlists. Each net gets its word and
# its support, the set of leaves it depends on. The low bits of the words
# take the counterexamples of failed proofs, one pattern per bit.

PATTERNS = []


def register_base(name):
    return plain(name).split("$")[0]


class Netlist:
    def __init__(self, instances, inputs, macro_outputs, cells, leaves, constants):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.word = {}
        self.support = {}
        self.leaf_of = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin, macro_outputs):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, net in inputs.items():
            self.assign_leaf(net, ("port", name), leaves)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if not self.is_output(master, pin, macro_outputs):
                    continue
                function = self.function(master, pin)
                if function is None and master.startswith(("DFF", "SDF")):
                    self.assign_leaf(net, ("register", register_base(name)), leaves)
                elif function is None:
                    self.assign_leaf(net, ("macro", plain(name), pin), leaves)
        for net, value in constants.items():
            self.word[net] = MASK if value else 0
            self.support[net] = 0
        self.depth = {net: 0 for net in self.word}

    def is_output(self, master, pin, macro_outputs):
        if master in self.cells:
            return pin in self.cells[master]["outputs"]
        return pin in macro_outputs.get(master, set())

    def function(self, master, pin):
        cell = self.cells.get(master)
        if cell is None or pin not in cell["functions"]:
            return None
        compiled = cell.setdefault("compiled", {})
        if pin not in compiled:
            compiled[pin] = compile_function(cell["functions"][pin], cell["inputs"])
        return compiled[pin]

    def assign_leaf(self, net, key, leaves):
        if key not in leaves:
            word = random.getrandbits(WIDTH)
            for position, pattern in enumerate(PATTERNS):
                if key in pattern:
                    word = word & ~(1 << position) | (pattern[key] << position)
            leaves[key] = (word, 1 << len(leaves))
        self.word[net], self.support[net] = leaves[key]
        self.leaf_of[net] = key

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.word:
                stack.pop()
                continue
            if current not in self.driver:
                self.word[current] = 0      # undriven reads 0
                self.support[current] = 0
                self.depth[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = {p: n for p, n in pins.items() if p in self.cells[master]["inputs"]}
            waiting = [n for n in inputs.values() if n not in self.word]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: self.word[n] for p, n in inputs.items()}
            self.word[current] = eval(self.function(master, pin), {"MASK": MASK}, {"v": values})
            support = 0
            depth = 0
            for n in inputs.values():
                support |= self.support[n]
                depth = max(depth, self.depth[n])
            self.support[current] = support
            self.depth[current] = depth + 1
            stack.pop()
        return self.word[net]

    def evaluate_all(self):
        for net in list(self.driver):
            self.evaluate(net)


# CHANGES


def generate(arguments, cells, base_instances, macro_outputs, base_ports, new_instances, new_ports):
    random.seed(arguments.seed)
    base_inputs = {name: net for name, (direction, net) in base_ports.items() if direction == "INPUT" and net}
    base_outputs = {name: net for name, (direction, net) in base_ports.items() if direction == "OUTPUT" and net}
    base_constants = {}
    for name, (master, pins) in base_instances.items():
        if master.startswith("TIEHI"):
            base_constants[pins["H"]] = 1
        elif master.startswith("TIELO"):
            base_constants[pins["L"]] = 0
    new_inputs = {name: name for name, direction in new_ports.items() if direction == "input"}
    new_outputs = {name: name for name, direction in new_ports.items() if direction == "output"}
    new_constants = {"1'b0": 0, "1'b1": 1}
    for name, (master, pins) in new_instances.items():
        if master.startswith("TIEHI"):
            new_constants[pins["H"]] = 1
        elif master.startswith("TIELO"):
            new_constants[pins["L"]] = 0

    # RENAMED AND MERGED REGISTERS
    # A register may take the name of a wire that it drives, and synthesis
    # merges registers of equal next state under one of their names. A
    # register found in one netlist alone is paired with one of the other
    # netlist, or merged with one of both, whose data input is equal, until
    # no more match. Pairs share a leaf.
    base_registers = {}
    for name, (master, pins) in base_instances.items():
        if master.startswith(("DFF", "SDF")):
            base_registers[register_base(name)] = name
    new_registers = {}
    for name, (master, pins) in new_instances.items():
        if master.startswith("DFF"):
            new_registers[register_base(name)] = name
    pairs = {register: register for register in set(base_registers) & set(new_registers)}
    base_only = set(base_registers) - set(pairs)
    new_only = set(new_registers) - set(pairs)
    leaves = {}
    aliases = {}
    while True:
        base = Netlist(base_instances, base_inputs, macro_outputs, cells, leaves, base_constants)
        new = Netlist(new_instances, new_inputs, macro_outputs, cells, leaves, new_constants)
        by_word = {}
        for new_register, base_register in sorted(pairs.items()):
            net = base_instances[base_registers[base_register]][1]["D"]
            by_word.setdefault(base.evaluate(net), base_register)
        unpaired = {}
        for register in sorted(base_only - set(aliases) - set(pairs.values())):
            unpaired.setdefault(base.evaluate(base_instances[base_registers[register]][1]["D"]), []).append(register)
        found = 0
        for register in sorted(new_only - set(aliases) - set(pairs)):
            word = new.evaluate(new_instances[new_registers[register]][1]["D"])
            if word in by_word:
                aliases[register] = by_word[word]
                found += 1
            elif unpaired.get(word):
                pairs[register] = unpaired[word].pop(0)
                leaves[("register", register)] = leaves[("register", pairs[register])]
                found += 1
        for register in sorted(base_only - set(aliases) - set(pairs.values())):
            word = base.evaluate(base_instances[base_registers[register]][1]["D"])
            if word in by_word:
                aliases[register] = by_word[word]
                found += 1
        if not found:
            break
        for register, target in aliases.items():
            leaves[("register", register)] = leaves[("register", target)]
    base.evaluate_all()
    new.evaluate_all()
    renamed = sum(1 for new_register, base_register in pairs.items() if new_register != base_register)
    print(f"eco_netlist: {len(pairs)} registers paired, {renamed} of them renamed, {len(aliases)} merged")

    # Endpoints: data pins of registers, clock gates and macros, and outputs.
    # Scan pins of the database and clock pins are left out.
    base_by_plain = {}
    for name in base_instances:
        base_by_plain[plain(name)] = name
    skipped_pins = {"CLK", "clk", "SI", "SE"}

    endpoints = []
    new_flops = []
    for name, (master, pins) in new_instances.items():
        if master in cells and all(base.function(master, pin) is not None for pin in cells[master]["outputs"]):
            continue
        if master.startswith("DFF"):
            if register_base(name) in aliases:
                continue
            if register_base(name) not in pairs:
                new_flops.append(name)
                continue
            base_name = base_registers[pairs[register_base(name)]]
        else:
            base_name = base_by_plain.get(name)
            if base_name is None:
                sys.exit(f"eco_netlist: {master} {name} is new, and only new registers are handled")
        base_pins = base_instances[base_name][1]
        for pin, net in pins.items():
            if pin in skipped_pins or new.is_output(master, pin, macro_outputs):
                continue
            endpoints.append((name, pin, net, base_name, base_pins.get(pin)))
    # Scan outputs are tied low in the RTL and stitched in the layout.
    for name in new_outputs:
        if re.match(r"scan_out\b", name):
            continue
        endpoints.append((name, None, name, name, base_outputs.get(name)))
    removed = sorted(base_only - set(aliases) - set(pairs.values()))
    if removed:
        sys.exit(f"eco_netlist: registers {' '.join(removed[:5])} are gone from the new netlist")

    # REFERENCE
    # With its new registers at zero the new netlist should compute what the
    # base computes (revision B: threshold 0 passes every symbol). A net of
    # the new netlist then corresponds to the base nets of equal value under
    # that reference, and its value with the new registers free is the one
    # that those base nets must take.
    reference_leaves = dict(leaves)
    for name in new_flops:
        key = ("register", register_base(name))
        word, bit = leaves[key]
        reference_leaves[key] = (MASK if "QN" in new_instances[name][1] else 0, bit)
    reference = Netlist(new_instances, new_inputs, macro_outputs, cells, reference_leaves, new_constants)
    reference.evaluate_all()
    same = all(base_net is not None and base.evaluate(base_net) == reference.evaluate(net)
               for name, pin, net, base_name, base_net in endpoints)
    targets = {}
    if new_flops and same:
        for net in new.driver:
            if net in new.leaf_of or net not in reference.word:
                continue
            choices = targets.setdefault(reference.word[net], {})
            word = new.word[net]
            if word not in choices or new.depth[net] < new.depth[choices[word]]:
                choices[word] = net
    elif new_flops:
        print("eco_netlist: the new netlist with its new registers at zero differs from the base; "
              "changes are made at the endpoints")

    # Nets of the database by word and support, filled in topological order
    # as their values after the patches are known. Among equal nets the one
    # nearest its leaves is taken, which passes over repair buffers. A leaf
    # of several registers in the database is taken from the one whose output
    # has the fewest loads, so that a merged copy such as a delay line stage
    # carries the new load rather than a wide datapath net.
    base_leaf_nets = {}
    for net in base.leaf_of:
        word_key = (base.word[net], base.support[net])
        if word_key not in base_leaf_nets or len(base.loads.get(net, [])) < len(base.loads.get(base_leaf_nets[word_key], [])):
            base_leaf_nets[word_key] = net
    index = dict(base_leaf_nets)
    for net in base_constants:
        index.setdefault((base.word[net], base.support[net]), net)

    def add_to_index(net, key):
        if key in base_leaf_nets:
            return
        if key not in index or base.depth[net] < base.depth[index[key]]:
            index[key] = net

    lines = []
    created = {}
    counter = [0]
    def new_name(kind):
        counter[0] += 1
        return f"{arguments.prefix}_{kind}_{counter[0]}"

    flop_names = {}
    for name in new_flops:
        master, pins = new_instances[name]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not match:
            sys.exit(f"eco_netlist: register {name} is a {master}")
        odb_name = name.replace("[", "\\[").replace("]", "\\]")
        flop_names[name] = odb_name
        created[pins["QN"]] = f"{arguments.prefix}_{register_base(name).replace('[', '_').replace(']', '')}_q".replace(".", "_")
        lines.append(["net", created[pins["QN"]]])

    # The database net that carries a net of the new netlist, made from
    # copies of its gates where no net of the database matches.
    def realize(net):
        if net in created:
            return created[net]
        word, support = new.word[net], new.support[net]
        if net in new.leaf_of and (word, support) in base_leaf_nets:
            created[net] = base_leaf_nets[(word, support)]
            return created[net]
        if support == 0:
            value = "H" if word else "L"
            master = "TIEHIx1_ASAP7_75t_R" if word else "TIELOx1_ASAP7_75t_R"
            for base_net, constant in base_constants.items():
                if constant == (1 if word else 0):
                    created[net] = base_net
                    return base_net
            cell = new_name("tie")
            created[net] = new_name("net")
            lines.append(["net", created[net]])
            lines.append(["cell", cell, master])
            lines.append(["connect", cell, value, created[net]])
            return created[net]
        if (word, support) in index:
            created[net] = index[(word, support)]
            return created[net]
        if (~word & MASK, support) in index:
            source = index[(~word & MASK, support)]
            cell = new_name("inv")
            created[net] = new_name("net")
            lines.append(["net", created[net]])
            lines.append(["cell", cell, "INVx1_ASAP7_75t_R"])
            lines.append(["connect", cell, "A", source])
            lines.append(["connect", cell, "Y", created[net]])
            return created[net]
        if net not in new.driver:
            sys.exit(f"eco_netlist: net {net} has no driver and no match")
        name, out_pin = new.driver[net]
        master, pins = new_instances[name]
        inputs = {pin: realize(n) for pin, n in pins.items() if pin in cells[master]["inputs"]}
        cell = new_name("cell")
        created[net] = new_name("net")
        lines.append(["net", created[net]])
        lines.append(["cell", cell, master])
        for pin, base_net in inputs.items():
            lines.append(["connect", cell, pin, base_net])
        lines.append(["connect", cell, out_pin, created[net]])
        return created[net]

    # The number of cells that realize would add for a net
    def cost(net, seen):
        if net in created or net in seen:
            return 0
        seen.add(net)
        word, support = new.word[net], new.support[net]
        if net in new.leaf_of and (word, support) in base_leaf_nets:
            return 0
        if support == 0 or (word, support) in index:
            return 0
        if (~word & MASK, support) in index:
            return 1
        if net not in new.driver:
            return 0
        name, out_pin = new.driver[net]
        master, pins = new_instances[name]
        return 1 + sum(cost(n, seen) for pin, n in pins.items() if pin in cells[master]["inputs"])

    def fan_in(net, limit):
        found = []
        queue = [net]
        seen = {net}
        while queue and len(found) < limit:
            current = queue.pop(0)
            found.append(current)
            if current in new.leaf_of or current not in new.driver:
                continue
            name, out_pin = new.driver[current]
            master, pins = new_instances[name]
            for pin, n in sorted(pins.items()):
                if pin in cells[master]["inputs"] and n not in seen and n in new.word:
                    seen.add(n)
                    queue.append(n)
        return found

    # A patched net takes either a copy of its new cone, or one gate that
    # combines its old value with a net of that cone: an AND where the new
    # value only clears bits of the old (a mask such as the threshold), an OR
    # where it only sets them (a read-back field). The cheaper one is taken.
    def patch(net, old, target, new_net):
        best = (cost(new_net, set()), None, None)
        for other in fan_in(new_net, 400):
            word = new.word[other]
            if target & ~old == 0 and word & old == target:
                best = min(best, (1 + cost(other, set()), "AND2x2_ASAP7_75t_R", other), key=lambda entry: entry[0])
            if old & ~target == 0 and (word | old) == target:
                best = min(best, (1 + cost(other, set()), "OR2x2_ASAP7_75t_R", other), key=lambda entry: entry[0])
        if best[1] is None:
            return realize(new_net)
        source = realize(best[2])
        cell = new_name("patch")
        output = new_name("net")
        lines.append(["net", output])
        lines.append(["cell", cell, best[1]])
        lines.append(["connect", cell, "A", net])
        lines.append(["connect", cell, "B", source])
        lines.append(["connect", cell, "Y", output])
        return output

    # PATCHES
    # Base nets in topological order. A net whose value after the patches
    # ahead of it differs from the one value of its correspondents takes that
    # value: its loads move to the net that carries it, built from base nets
    # wherever their values match. A net with no correspondent, or with
    # several of different values, is left to the nets below it.
    output_ports = {}
    for name, (direction, net) in base_ports.items():
        if direction == "OUTPUT" and net:
            output_ports.setdefault(net, []).append(name)
    value = {}
    value_support = {}
    patches = []
    order = sorted((net for net in base.word if net not in base.leaf_of and net not in base_constants
                    and net in base.driver), key=lambda net: base.depth[net])
    for net in order:
        name, out_pin = base.driver[net]
        master, pins = base_instances[name]
        inputs = {pin: n for pin, n in pins.items() if pin in cells[master]["inputs"]}
        if any(n in value for n in inputs.values()):
            words = {pin: value.get(n, base.word.get(n, 0)) for pin, n in inputs.items()}
            word = eval(base.function(master, out_pin), {"MASK": MASK}, {"v": words})
            support = 0
            for n in inputs.values():
                support |= value_support.get(n, base.support.get(n, 0))
        else:
            word, support = base.word[net], base.support[net]
        carrier = net
        choices = targets.get(base.word[net], {})
        if len(choices) == 1 and word not in choices:
            (target, new_net), = choices.items()
            carrier = patch(net, word, target, new_net)
            word, support = target, new.support[new_net]
            patches.append(net)
            for load, pin in base.loads.get(net, []):
                lines.append(["reconnect", load, pin, carrier])
            for port in output_ports.get(net, []):
                lines.append(["port", port, carrier])
        if word != base.word[net] or support != base.support[net]:
            value[net] = word
            value_support[net] = support
        if support or net in base_constants:
            if carrier in value or carrier not in base.word:
                index.setdefault((word, support), carrier)
            else:
                add_to_index(carrier, (word, support))
    print(f"eco_netlist: {len(patches)} base nets patched")

    changed = []
    for endpoint in endpoints:
        name, pin, net, base_name, base_net = endpoint
        new_word = new.evaluate(net)
        if base_net is None or value.get(base_net, base.evaluate(base_net)) != new_word:
            changed.append(endpoint)

    for name in new_flops:
        master, pins = new_instances[name]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        clock_net = pins["CLK"]
        source = new.driver.get(clock_net)
        while source and new_instances[source[0]][0].startswith("BUF"):
            clock_net = new_instances[source[0]][1]["A"]
            source = new.driver.get(clock_net)
        clock = f"port {clock_net}" if source is None else f"inst {flop_names.get(source[0], base_by_plain.get(source[0], source[0]))}"
        lines.append(["flop", flop_names[name], f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}",
                      realize(pins["D"]), created[pins["QN"]], clock])
    for name, pin, net, base_name, base_net in changed:
        target = realize(net)
        if pin is None:
            lines.append(["port", base_name, target])
        elif base_net != target:
            lines.append(["reconnect", base_name, pin, target])

    # EQUAL NETS
    # A base net that new cells read may have copies of equal value, such as
    # the outputs of a buffer tree. They are listed, so that the ECO stage can
    # hang each new cell on the copy nearest to it once it is placed, rather
    # than on the root of a high-fanout tree.
    patched = set(patches)
    copies = {}
    for net in base.word:
        if net in value or net in patched or net in base_constants or not base.support.get(net):
            continue
        copies.setdefault((base.word[net], base.support[net]), []).append(net)
    read = []
    for line in lines:
        if line[0] == "connect" and line[3] in base.word and line[3] not in read:
            read.append(line[3])
    for net in read:
        if net in value or net in patched:
            continue
        others = [other for other in copies.get((base.word[net], base.support[net]), []) if other != net]
        if others:
            lines.append(["copies", net] + sorted(others))

    return {"lines": lines, "endpoints": endpoints, "changed": changed, "new_flops": new_flops,
            "base": base, "new": new, "leaves": leaves, "base_outputs": base_outputs,
            "base_constants": base_constants, "new_constants": new_constants}


# PROOF
# Random words can take two nets for equal that differ on a few input values
# only (run 023: bit 5 of six symbols' phase error hung on the net of bit 6,
# which differ only where the detector's sum leaves six bits, and 4,096
# words never showed it). So every endpoint that a change reaches or a new
# register feeds, every new register's data input and every pair of equal
# copies that the ECO stage may swap is proved by SAT in yosys, on the cones
# of the patched database and of the new netlist over their common leaves.
# A failed proof gives its counterexample as a further simulation pattern and
# the changes are made again. A proof that is not decided stops the stage.
# Endpoints that no change reaches and no new register feeds are left to the
# equivalence check of sign-off.

PROOF_ROUNDS = 8
PROOF_TIMEOUT_S = 300


def verilog_function(text, wires):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: wires[match.group(0)], expression)
    expression = re.sub(r"\b1\b", "1'b1", expression)
    expression = re.sub(r"\b0\b", "1'b0", expression)
    return expression


class Cone:
    """The combinational cones of one netlist, written as Verilog wires."""

    def __init__(self, side, instances, cells, macro_outputs, leaf_of, constants, leaf_input, body):
        self.side = side
        self.instances = instances
        self.cells = cells
        self.leaf_of = leaf_of
        self.constants = constants
        self.leaf_input = leaf_input
        self.body = body
        self.wires = {}
        self.driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if (pin in cells[master]["outputs"]) if master in cells else (pin in macro_outputs.get(master, set())):
                    self.driver[net] = (name, pin)

    def wire(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.wires:
                stack.pop()
                continue
            if current in self.leaf_of:
                value = self.leaf_input(self.leaf_of[current])
            elif current in self.constants:
                value = f"1'b{self.constants[current]}"
            elif current not in self.driver:
                value = "1'b0"                  # undriven reads 0, as in the simulation
            else:
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                cell = self.cells.get(master)
                if cell is None or pin not in cell["functions"] or \
                        set(re.findall(r"[A-Za-z_]\w*", cell["functions"][pin])) - cell["inputs"]:
                    sys.exit(f"eco_netlist: proof: {name}/{pin} ({master}) drives {current} and is no leaf")
                inputs = {p: n for p, n in pins.items() if p in cell["inputs"]}
                waiting = [n for n in inputs.values() if n not in self.wires]
                if waiting:
                    stack.extend(waiting)
                    continue
                value = verilog_function(cell["functions"][pin], {p: self.wires[n] for p, n in inputs.items()})
            wire = f"{self.side}{len(self.wires)}"
            self.body.append(f"  wire {wire} = {value};")
            self.wires[current] = wire
            stack.pop()
        return self.wires[net]


def prove(result, cells, base_instances, new_instances, macro_outputs, arguments):
    base, new = result["base"], result["new"]
    lines = result["lines"]

    # The database after the changes
    patched = {name: (master, dict(pins)) for name, (master, pins) in base_instances.items()}
    patched_leaves = dict(base.leaf_of)
    output_nets = {name: net for name, net in result["base_outputs"].items()}
    touched = set()
    new_flop_data = []
    copies = []
    for line in lines:
        kind = line[0]
        if kind == "cell":
            patched[line[1]] = (line[2], {})
            touched.add(line[1])
        elif kind == "connect":
            patched[line[1]][1][line[2]] = line[3]
        elif kind == "reconnect":
            patched[line[1]][1][line[2]] = line[3]
            touched.add(line[1])
        elif kind == "port":
            output_nets[line[1]] = line[2]
        elif kind == "flop":
            name = plain(line[1])
            patched_leaves[line[4]] = ("register", register_base(name))
            new_flop_data.append((name, line[3]))
        elif kind == "copies":
            copies += [(line[1], other) for other in line[2:]]

    # Nets that a change reaches, forward through the combinational cells
    loads = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if master in cells and pin in cells[master]["inputs"]:
                loads.setdefault(net, []).append(name)
    def combinational(master):
        return master in cells and cells[master]["outputs"] and \
            all(base.function(master, pin) is not None for pin in cells[master]["outputs"])
    reached = set()
    queue = []
    for name in touched:
        master, pins = patched[name]
        if combinational(master):
            queue += [net for pin, net in pins.items() if pin in cells[master]["outputs"]]
    while queue:
        net = queue.pop()
        if net in reached:
            continue
        reached.add(net)
        for name in loads.get(net, []):
            master, pins = patched[name]
            if combinational(master):
                queue += [n for pin, n in pins.items() if pin in cells[master]["outputs"]]

    new_flop_support = 0
    for name in result["new_flops"]:
        new_flop_support |= result["leaves"][("register", register_base(name))][1]

    # Pairs to prove: (what, net of the patched database, net of the new netlist or None)
    pairs = []
    for name, pin, net, base_name, base_net in result["endpoints"]:
        if pin is None:
            patched_net = output_nets.get(base_name)
        else:
            patched_net = patched[base_name][1].get(pin)
        if patched_net is None:
            sys.exit(f"eco_netlist: proof: endpoint {base_name} {pin or 'port'} has no net")
        if patched_net in reached or patched_net != base_net or base_name in touched or \
                new.support.get(net, 0) & new_flop_support:
            pairs.append((f"{base_name} {pin or 'port'}", patched_net, net))
    new_by_name = {name: pins for name, (master, pins) in new_instances.items()}
    for name, data in new_flop_data:
        pairs.append((f"{name} D", data, new_by_name[name]["D"]))
    for net, other in copies:
        pairs.append((f"copy {other} of {net}", net, other))

    # A leaf is known by its bit of support, which a renamed or merged
    # register shares with its partner in the other netlist.
    leaves = result["leaves"]
    keys_of = {}
    for key, (word, bit) in leaves.items():
        keys_of.setdefault(bit, []).append(key)
    leaf_names = {}
    def leaf_input(key):
        bit = leaves[key][1]
        if bit not in leaf_names:
            leaf_names[bit] = f"l{len(leaf_names)}"
        return leaf_names[bit]
    body = []
    patched_cone = Cone("b", patched, cells, macro_outputs, patched_leaves, result["base_constants"], leaf_input, body)
    new_cone = Cone("n", new_instances, cells, macro_outputs, new.leaf_of, result["new_constants"], leaf_input, body)
    outputs = []
    for index, (what, patched_net, net) in enumerate(pairs):
        first = patched_cone.wire(patched_net)
        second = patched_cone.wire(net) if what.startswith("copy ") else new_cone.wire(net)
        outputs.append(f"  assign d{index} = {first} ^ {second};")

    stem = arguments.out + ".proof"
    ports = [f"input {name}" for name in leaf_names.values()] + [f"output d{index}" for index in range(len(pairs))]
    with open(stem + ".v", "w") as handle:
        handle.write("// Written by flow/eco_netlist.py: the cones of the ECO's proofs.\n")
        handle.write("module eco_proof(\n  " + ",\n  ".join(ports) + "\n);\n")
        handle.write("\n".join(body + outputs) + "\nendmodule\n")
    with open(stem + ".ys", "w") as handle:
        handle.write(f"read_verilog {stem}.v\n")
        for index in range(len(pairs)):
            handle.write(f"log PROOF {index}\n")
            handle.write(f"sat -prove d{index} 0 -show-inputs -timeout {PROOF_TIMEOUT_S} w:d{index} %ci*\n")
    run = subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-l", stem + ".log", stem + ".ys"],
                         stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if run.returncode:
        sys.exit(f"eco_netlist: proof: yosys failed ({run.returncode}): {run.stderr.strip()[-400:]}")

    # Each proof's part of the log, from its marker to the next
    chunks = re.split(r"^PROOF (\d+)$", open(stem + ".log").read(), flags=re.M)
    verdicts = {}
    inputs = {name: keys_of[bit] for bit, name in leaf_names.items()}
    for number, chunk in zip(chunks[1::2], chunks[2::2]):
        index = int(number)
        if "SAT proof finished - no model found: SUCCESS!" in chunk:
            verdicts[index] = None
        elif "SAT proof finished - model found: FAIL!" in chunk:
            pattern = {}
            for match in re.finditer(r"^\s+\\(l\d+)\s+(-?\d+)\s+\S+\s+([01])\s*$", chunk, flags=re.M):
                for key in inputs[match.group(1)]:
                    pattern[key] = int(match.group(3))
            if not pattern:
                sys.exit(f"eco_netlist: proof {index} ({pairs[index][0]}) failed with no counterexample read")
            verdicts[index] = pattern
        else:
            sys.exit(f"eco_netlist: proof {index} ({pairs[index][0]}) was not decided; see {stem}.log")
    if sorted(verdicts) != list(range(len(pairs))):
        sys.exit(f"eco_netlist: proof: {len(pairs) - len(verdicts)} of {len(pairs)} proofs have no verdict in {stem}.log")
    failed = [(pairs[index][0], pattern) for index, pattern in sorted(verdicts.items()) if pattern is not None]
    print(f"eco_netlist: proof: {len(pairs) - len(failed)} of {len(pairs)} proved "
          f"({sum(1 for what, a, b in pairs if what.startswith('copy '))} copies), {len(leaf_names)} leaves")
    for what, pattern in failed[:10]:
        print(f"eco_netlist: proof failed: {what}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="dump of the routed database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(arguments.liberty)
    base_instances, macro_outputs, base_ports = read_dump(arguments.base)
    new_instances, new_ports, assigns = read_verilog(arguments.netlist)
    if assigns:
        sys.exit(f"eco_netlist: {len(assigns)} assign statements in {arguments.netlist}")

    for attempt in range(1, PROOF_ROUNDS + 1):
        result = generate(arguments, cells, base_instances, macro_outputs, base_ports, new_instances, new_ports)
        failed = prove(result, cells, base_instances, new_instances, macro_outputs, arguments)
        if not failed:
            break
        if len(PATTERNS) + len(failed) > WIDTH:
            sys.exit("eco_netlist: more counterexamples than simulation bits")
        PATTERNS.extend(pattern for what, pattern in failed)
        print(f"eco_netlist: round {attempt}: {len(failed)} proofs failed, their counterexamples join the simulation")
    else:
        sys.exit(f"eco_netlist: the changes are not proved after {PROOF_ROUNDS} rounds")
    print(f"eco_netlist: proved in round {attempt}, with {len(PATTERNS)} counterexample patterns")
    lines, endpoints, changed, new_flops = result["lines"], result["endpoints"], result["changed"], result["new_flops"]

    with open(arguments.out, "w") as handle:
        for line in lines:
            handle.write("\t".join(line) + "\n")
    print(f"eco_netlist: {len(endpoints)} endpoints compared, {len(changed)} changed, {len(new_flops)} new registers")
    for name, pin, net, base_name, base_net in changed:
        print(f"eco_netlist: changed {base_name} {pin or 'port'}")
    print(f"eco_netlist: {sum(1 for line in lines if line[0] == 'cell')} gates copied")


if __name__ == "__main__":
    main()
