import argparse
import fnmatch
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict


def canonical(name):
    return name.replace("\\", "")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def base_master(master):
    return re.sub(r"_\d+$", "", master)


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.macro = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def buffer(self):
        inputs = self.inputs
        outputs = self.outputs
        return (not self.sequential and len(inputs) == 1 and len(outputs) == 1
                and self.functions.get(outputs[0], "").strip("() ") == inputs[0])

    def tie_value(self, pin):
        function = self.functions.get(pin, "").strip('() "')
        if not self.inputs and function in ("0", "1"):
            return int(function)
        return None


def read_liberty(path, macro, cells):
    group_pattern = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    stack = []
    cell = None
    with open(path) as library:
        for line in library:
            group = group_pattern.match(line)
            if group:
                kind, name = group.groups()
                name = name.split(",")[0].strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    cell.macro = macro
                    cell.sequential = macro
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell:
                    cell.sequential = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            attribute = attribute_pattern.match(line)
            if attribute and cell and stack:
                key, value = attribute.groups()
                kind, name = stack[-1]
                if key == "clock_gating_integrated_cell":
                    cell.sequential = True
                elif kind in ("pin", "bus") and key == "direction":
                    if kind == "bus" or re.search(r"\[\d+:\d+\]", name):
                        cell.pins[re.sub(r"\[.*", "", name)] = value.strip()
                    else:
                        cell.pins[name] = value.strip()
                elif kind == "pin" and key == "function":
                    cell.functions[name] = value
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None


# netlists

class Netlist:
    def __init__(self):
        self.masters = {}
        self.connections = {}
        self.locations = {}
        self.ports = {}
        self.port_nets = {}
        self.inst_names = {}
        self.net_names = {}

    def build(self, library, directions=None):
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.port_nets.get(port)
            if net is None:
                continue
            if direction == "input":
                self.driver[net] = ("", port)
            else:
                self.port_loads[net].append(port)
        for inst, pins in self.connections.items():
            cell = library.get(self.masters[inst])
            for pin, net in pins.items():
                if directions is not None:
                    direction = directions[(inst, pin)]
                elif cell is None:
                    sys.exit(f"eco_patch: no Liberty cell {self.masters[inst]}")
                else:
                    direction = cell.pins.get(re.sub(r"\[.*", "", pin))
                if direction == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


token_pattern = re.compile(
    r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in token_pattern.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(width)))]


def read_verilog(path):
    netlist = Netlist()
    stream = list(tokens(open(path).read()))
    ranges = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek(offset=0):
        return stream[position + offset] if position + offset < len(stream) else ("end", "")

    def read_range():
        take()
        msb = int(take()[1])
        take()
        lsb = int(take()[1])
        take()
        return msb, lsb

    def expression():
        kind, value = peek()
        if kind == "mark" and value == "{":
            take()
            bits = []
            while True:
                bits.extend(expression())
                kind, value = take()
                if value == "}":
                    return bits
        if kind == "mark" and value == ")":
            return []
        take()
        if kind == "const":
            return constant_bits(value)
        name = value
        if peek()[1] == "[":
            take()
            first = int(take()[1])
            if peek()[1] == ":":
                take()
                second = int(take()[1])
                take()
                step = -1 if first >= second else 1
                return [f"{name}[{bit}]" for bit in range(first, second + step, step)]
            take()
            return [f"{name}[{first}]"]
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    aliases = {}
    while position < len(stream):
        kind, word = take()
        if word in ("module",):
            while take()[1] != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            bounds = None
            if peek()[1] == "[":
                bounds = read_range()
            while True:
                kind, name = take()
                if kind == "mark" and name == ";":
                    break
                if kind != "id":
                    continue
                if bounds:
                    ranges[name] = bounds
                if word != "wire":
                    if bounds:
                        msb, lsb = bounds
                        step = -1 if msb >= lsb else 1
                        for bit in range(msb, lsb + step, step):
                            netlist.ports[f"{name}[{bit}]"] = word
                            netlist.port_nets[f"{name}[{bit}]"] = f"{name}[{bit}]"
                    else:
                        netlist.ports[name] = word
                        netlist.port_nets[name] = name
        elif word == "assign":
            left = expression()
            take()
            right = expression()
            take()
            for target, source in zip(left, right):
                aliases[target] = source
        elif word == "endmodule":
            continue
        elif kind == "id":
            master = word
            if peek()[1] == "#":
                depth = 0
                while True:
                    mark = take()[1]
                    if mark == "(":
                        depth += 1
                    elif mark == ")":
                        depth -= 1
                        if depth == 0:
                            break
            inst = take()[1]
            take()
            pins = {}
            while True:
                kind, mark = take()
                if mark == ")":
                    break
                if mark == ".":
                    pin = take()[1]
                    take()
                    bits = expression()
                    take()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            take()
            netlist.masters[inst] = master
            netlist.connections[inst] = pins

    # Output ports that the netlist assigns from an internal net are read
    # through that net.
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for inst, pins in netlist.connections.items():
        for pin, net in pins.items():
            pins[pin] = resolve(net)
    for port in netlist.ports:
        netlist.port_nets[port] = resolve(port)
    for inst, pins in netlist.connections.items():
        for pin, net in list(pins.items()):
            if net.startswith("<const"):
                pins[pin] = net
    return netlist


def read_dump(path):
    """Connectivity of the database, written by the layout script."""
    netlist = Netlist()
    directions = {}
    inst = None
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                _, db_name, master, x, y, status = fields
                inst = canonical(db_name)
                netlist.inst_names[inst] = db_name
                netlist.masters[inst] = master
                netlist.connections[inst] = {}
                netlist.locations[inst] = (int(x), int(y), status)
            elif fields[0] == "P":
                _, pin, direction, db_net = fields
                net = canonical(db_net)
                netlist.net_names[net] = db_net
                netlist.connections[inst][pin] = net
                directions[(inst, pin)] = direction
            elif fields[0] == "B":
                _, port, direction, db_net = fields
                net = canonical(db_net)
                netlist.net_names[net] = db_net
                netlist.ports[port] = direction
                netlist.port_nets[port] = net
    return netlist, directions


# functional signatures
# Every net gets its values under a fixed set of patterns on the leaves
# (registers, macros, ports), by name, so that nets of different netlists
# that compute the same function get the same signature. A third of the
# patterns is uniform, a third mostly low and a third mostly high, so that
# wide compares and counters at zero are hit too. A change that shows only
# under rare patterns mostly changes the set of leaves that a net depends
# on, so that set is part of the key.

PATTERN_BITS = 2048
WIDTH = 3 * PATTERN_BITS
MASK = (1 << WIDTH) - 1


def leaf_value(name):
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    words = [generator.getrandbits(PATTERN_BITS) for _ in range(9)]
    low = words[1] & words[2] & words[3] & words[4]
    high = words[5] | words[6] | words[7] | words[8]
    return words[0] | (low << PATTERN_BITS) | (high << (2 * PATTERN_BITS))


def compile_function(function, inputs):
    # a constant 1 stands for every pattern, as a tie cell's output
    expression = re.sub(r"\b1\b", "MASK", function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda {', '.join(inputs) or '_unused=0'}: ({expression}) & MASK", {"MASK": MASK})


class Keys:
    def __init__(self, library):
        self.library = library
        self.functions = {}
        self.leaves = {}
        self.constant = {"0": 0, "1": MASK}
        self.support_bits = {}

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = leaf_value(name)
            self.support_bits[name] = 1 << len(self.support_bits)
        return self.leaves[name]

    def support(self, name):
        self.leaf(name)
        return self.support_bits[name]

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            cell = self.library[master]
            inputs = sorted(cell.inputs)
            self.functions[(master, pin)] = (inputs, compile_function(cell.functions[pin], inputs))
        return self.functions[(master, pin)]

    def of(self, netlist):
        """Signature and leaf set of every net."""
        keys = {}
        supports = {}
        library = self.library
        for net in list(netlist.driver) + list(netlist.loads):
            if net in keys:
                continue
            stack = [net]
            expanding = set()
            while stack:
                current = stack[-1]
                if current in keys:
                    expanding.discard(current)
                    stack.pop()
                    continue
                if current.startswith("<const"):
                    keys[current] = self.constant[current[6]]
                    supports[current] = 0
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    keys[current] = 0
                    supports[current] = 0
                    stack.pop()
                    continue
                inst, pin = driver
                if inst == "":
                    keys[current] = self.leaf(f"port {pin}")
                    supports[current] = self.support(f"port {pin}")
                    stack.pop()
                    continue
                cell = library[netlist.masters[inst]]
                if cell.sequential:
                    # a register's inverted output is its output inverted
                    if pin == "Q_N":
                        keys[current] = ~self.leaf(f"{inst} Q") & MASK
                        supports[current] = self.support(f"{inst} Q")
                    else:
                        keys[current] = self.leaf(f"{inst} {pin}")
                        supports[current] = self.support(f"{inst} {pin}")
                    stack.pop()
                    continue
                inputs, evaluate = self.function(cell.name, pin)
                pins = netlist.connections[inst]
                pending = [pins[name] for name in inputs if pins.get(name) is not None
                           and pins[name] not in keys]
                if pending:
                    # A net that only waits on the stack is a reconverging
                    # input, not a loop.
                    expanding.add(current)
                    loop = [net_in for net_in in pending if net_in in expanding]
                    if loop:
                        keys[loop[0]] = self.leaf(f"loop {loop[0]}")
                        supports[loop[0]] = self.support(f"loop {loop[0]}")
                        continue
                    stack.extend(pending)
                    continue
                keys[current] = evaluate(*[keys[pins[name]] if pins.get(name) is not None else 0
                                           for name in inputs])
                support = 0
                for name in inputs:
                    if pins.get(name) is not None:
                        support |= supports[pins[name]]
                supports[current] = support
                expanding.discard(current)
                stack.pop()
        return {net: (keys[net], supports[net]) for net in keys}


# exact comparison
# Where signatures agree but the sets of leaves differ, the cones are
# compared by a solver: synthesis may have dropped a redundant leaf, or the
# change may show only under patterns that random values do not reach.

def function_tree(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&*|+^()']|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = either()
            take()
        else:
            tree = ("const", token) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def both():
        tree = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            tree = ("and", tree, primary())
        return tree

    def differ():
        tree = both()
        while peek() == "^":
            take()
            tree = ("xor", tree, both())
        return tree

    def either():
        tree = differ()
        while peek() in ("|", "+"):
            take()
            tree = ("or", tree, differ())
        return tree

    return either()


def smt_of(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] == "1" else "false"
    if kind == "not":
        return f"(not {smt_of(tree[1], pins)})"
    return f"({kind} {smt_of(tree[1], pins)} {smt_of(tree[2], pins)})"


def smt_cone(netlist, library, net, prefix, lines, defined, leaves):
    """Defines the cone of a net for the solver and returns its term."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in defined:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        term = None
        if current.startswith("<const"):
            term = "true" if current[6] == "1" else "false"
        elif driver is None:
            term = "false"
        elif driver[0] == "":
            term = leaves(f"port {driver[1]}")
        else:
            inst, pin = driver
            cell = library[netlist.masters[inst]]
            if cell.sequential:
                term = f"(not {leaves(f'{inst} Q')})" if pin == "Q_N" else leaves(f"{inst} {pin}")
            else:
                pins = netlist.connections[inst]
                pending = [pins[name] for name in cell.inputs if pins.get(name) and pins[name] not in defined]
                if pending:
                    stack.extend(pending)
                    continue
                terms = {name: defined[pins[name]] if pins.get(name) else "false" for name in cell.inputs}
                name = f"{prefix}{len(defined)}"
                lines.append(f"(define-fun {name} () Bool {smt_of(function_tree(cell.functions[pin]), terms)})")
                term = name
        defined[current] = term
        stack.pop()
    return defined[net]


def same_by_solver(pairs, old, new, library, solver):
    """Proves each pair of old and new nets equal; returns the verdicts."""
    lines = ["(set-option :produce-models false)"]
    declared = {}

    def leaves(name):
        if name not in declared:
            declared[name] = f"leaf{len(declared)}"
            lines.append(f"(declare-const {declared[name]} Bool)")
        return declared[name]

    old_defined = {}
    new_defined = {}
    checks = 0
    for old_net, new_net in pairs:
        left = smt_cone(old, library, old_net, "o", lines, old_defined, leaves)
        right = smt_cone(new, library, new_net, "n", lines, new_defined, leaves)
        lines.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
        checks += 1
    if not checks:
        return []
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(lines), capture_output=True, text=True)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
    if len(answers) != checks:
        sys.exit(f"eco_patch: the solver answered {len(answers)} of {checks} checks: {result.stdout[-500:]} {result.stderr[-500:]}")
    return [answer == "unsat" for answer in answers]


def same_gated_by_solver(items, old, new, library, solver):
    """Proves registers behind a kept clock gate unchanged.

    Each item is a register with the enable and data nets of its old and new
    netlist. The register is unchanged where the value that it takes at
    every clock edge, its data while enabled and else its own output, or its
    reset value while reset, is the same in both."""
    lines = ["(set-option :produce-models false)"]
    declared = {}

    def leaves(name):
        if name not in declared:
            declared[name] = f"leaf{len(declared)}"
            lines.append(f"(declare-const {declared[name]} Bool)")
        return declared[name]

    old_defined = {}
    new_defined = {}

    def next_value(netlist, inst, enable, data, prefix, defined):
        # An asynchronous reset or set wins over the clock.
        pins = netlist.connections[inst]
        term = (f"(ite {smt_cone(netlist, library, enable, prefix, lines, defined, leaves)} "
                f"{smt_cone(netlist, library, data, prefix, lines, defined, leaves)} {leaves(f'{inst} Q')})")
        for pin, value in (("RESET_B", "false"), ("SET_B", "true")):
            if pins.get(pin):
                term = f"(ite (not {smt_cone(netlist, library, pins[pin], prefix, lines, defined, leaves)}) {value} {term})"
        return term

    for inst, old_enable, old_data, new_enable, new_data in items:
        left = next_value(old, inst, old_enable, old_data, "o", old_defined)
        right = next_value(new, inst, new_enable, new_data, "n", new_defined)
        lines.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
    if not items:
        return []
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(lines), capture_output=True, text=True)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
    if len(answers) != len(items):
        sys.exit(f"eco_patch: the solver answered {len(answers)} of {len(items)} checks: {result.stdout[-500:]} {result.stderr[-500:]}")
    return [answer == "unsat" for answer in answers]


def weak(key):
    """Nearly constant nets are not matched by signature."""
    ones = bin(key[0]).count("1")
    return ones < 16 or ones > WIDTH - 16


def endpoint_keys(netlist, keys, library, inst):
    cell = library[netlist.masters[inst]]
    pins = netlist.connections[inst]
    return {pin: keys.get(pins.get(pin), -1) if pins.get(pin) else -1 for pin in cell.inputs
            if not (cell.macro and pin not in pins)}


def scan_twin(master, library):
    match = re.match(r"^(sky130_fd_sc_hd__)(e?df\w*?)_(\d+)$", master)
    if not match:
        return master
    prefix, kind, size = match.groups()
    for candidate in (f"{prefix}s{kind}_{size}", f"{prefix}s{kind}_1"):
        if candidate in library:
            return candidate
    sys.exit(f"eco_patch: no scan twin of {master}")


# held orders
# An ECO may name orders of register buses that its patch holds before the
# cones are copied, where a change of logic amounts to fixing a compare.
# For a line "hold A < B" (bit 0 first) every net that compares the two
# buses, either way round, strictly or not, hands its loads to a tie cell at
# the value that the order gives, and every net that computes a bit of
# their minimum or maximum hands them to that bit of A or B: synthesis
# computes some bits of a minimum without the compare (the top bit of
# min(A, B) is the AND of the top bits). The gates that then drive nothing
# are swept.

hold_pattern = re.compile(r"^hold\s+(\S+)\s*<\s*(\S+)$")


def bus_registers(netlist, library, bus):
    pattern = re.compile(re.escape(bus) + r"\[(\d+)\](\$.*)?$")
    found = {}
    for inst, master in netlist.masters.items():
        match = pattern.match(inst)
        if match and library[master].sequential:
            found[int(match.group(1))] = inst
    if not found or sorted(found) != list(range(len(found))):
        sys.exit(f"eco_patch: no register bus {bus}")
    return [found[bit] for bit in range(len(found))]


def compare_key(low, high, or_equal):
    result = MASK if or_equal else 0
    for low_bit, high_bit in zip(low, high):
        low_value = ~low_bit & MASK
        result = (low_value & high_bit) | (low_value & result) | (high_bit & result)
    return result


def hold_order(text, low_bus, high_bus, patch, keys):
    database = patch.database
    library = patch.library
    low_registers = bus_registers(database, library, low_bus)
    high_registers = bus_registers(database, library, high_bus)
    if len(low_registers) != len(high_registers):
        sys.exit(f"eco_patch: the buses of '{text}' differ in width")
    low = [keys.leaf(f"{inst} Q") for inst in low_registers]
    high = [keys.leaf(f"{inst} Q") for inst in high_registers]
    support = 0
    for inst in low_registers + high_registers:
        support |= keys.support(f"{inst} Q")

    # wanted value of each function, a constant or a bit of one bus
    wanted = {}
    for or_equal in (False, True):
        wanted[compare_key(low, high, or_equal)] = MASK
        wanted[compare_key(high, low, or_equal)] = 0
    low_first = compare_key(low, high, True)
    for low_bit, high_bit in zip(low, high):
        wanted.setdefault((low_first & low_bit) | (~low_first & high_bit & MASK), low_bit)
        wanted.setdefault((low_first & high_bit) | (~low_first & low_bit & MASK), high_bit)
    for value in list(wanted):
        wanted.setdefault(~value & MASK, ~wanted[value] & MASK)

    replaced = {}
    by_value = defaultdict(list)
    for net, (net_key, net_support) in keys.of(database).items():
        if net not in database.driver or database.driver[net][0] in patch.spares:
            continue
        by_value[net_key].append(net)
        if not net_support & ~support and net_key in wanted and net_key not in low + high:
            replaced[net] = wanted[net_key]
    if not replaced:
        sys.exit(f"eco_patch: no net of the database depends on '{text}'")

    inside = {database.driver[net][0] for net in replaced}
    loads = defaultdict(list)
    for net, value in replaced.items():
        for inst, pin in database.loads.get(net, []):
            if inst not in inside and library[database.masters[inst]].outputs:
                loads[value].append((inst, pin))

    tie = None

    def source(value, x, y):
        """A tie, the nearest net that carries the value, or an inverter."""
        nonlocal tie
        if value in (0, MASK) and patch.metal:
            return patch.constant(1 if value else 0, x, y)
        if value in (0, MASK):
            if tie is None:
                tie = patch.new_cell(f"{patch.prefix}_tie_{len(patch.added)}", "sky130_fd_sc_hd__conb_1")
            pin = "HI" if value else "LO"
            if pin not in database.connections[tie]:
                patch.connect(tie, pin, patch.new_net(f"{tie}_{pin}"))
            return database.connections[tie][pin]
        found = [net for net in by_value.get(value, []) if net not in replaced]
        if found:
            def distance(net):
                place = database.locations.get(database.driver[net][0], (0, 0))
                return abs(place[0] - x) + abs(place[1] - y)
            return min(found, key=distance)
        inverter = patch.new_cell(f"{patch.prefix}_inverter_{len(patch.added)}", patch.inverter)
        output = patch.new_net(f"{inverter}_Y")
        patch.connect(inverter, "A", source(~value & MASK, x, y))
        patch.connect(inverter, "Y", output)
        by_value[value].append(output)
        return output

    pins = 0
    for value, value_loads in loads.items():
        points = [database.locations[inst] for inst, _pin in value_loads if inst in database.locations] or [(0, 0)]
        net = source(value, sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        for inst, pin in value_loads:
            patch.connect(inst, pin, net)
            pins += 1
    folded = fold_bits(patch, keys, low_registers, high_registers, inside, text)
    patch.sweep(list(replaced))
    return f"held {text}: {len(replaced)} nets, {pins} pins moved, {folded} gates of folded bits"


def ordered_keys(keys, low_registers, high_registers, seed):
    """Keys under patterns in which the low bus lies below the high bus."""
    ordered = Keys(keys.library)
    generator = random.Random(hashlib.sha256(seed.encode()).digest())
    width = len(low_registers)
    low_bits = [0] * width
    high_bits = [0] * width
    for position in range(WIDTH):
        high = generator.randrange(1, 1 << width)
        low = max(0, high - 1 - generator.getrandbits(generator.randrange(width + 1)))
        for bit in range(width):
            low_bits[bit] |= ((low >> bit) & 1) << position
            high_bits[bit] |= ((high >> bit) & 1) << position
    for bit in range(width):
        for inst, value in ((low_registers[bit], low_bits[bit]), (high_registers[bit], high_bits[bit])):
            ordered.leaf(f"{inst} Q")
            ordered.leaves[f"{inst} Q"] = value
    return ordered


def fold_bits(patch, keys, low_registers, high_registers, inside, text):
    """Gates that read a bit of both buses, folded into them by synthesis."""
    # The top bit of min(A, B) is the AND of the top bits, and synthesis may
    # fold that AND into a larger gate that no held net feeds. A gate that
    # reads the same bit of both buses reads it from one bus only, where that
    # gives its value under the order.
    database = patch.database
    library = patch.library
    current = keys.of(database)
    ordered = ordered_keys(keys, low_registers, high_registers, text).of(database)
    low_bits = {keys.leaf(f"{inst} Q"): bit for bit, inst in enumerate(low_registers)}
    high_bits = {keys.leaf(f"{inst} Q"): bit for bit, inst in enumerate(high_registers)}
    folded = 0
    for inst, master in list(database.masters.items()):
        cell = library[master]
        if cell.sequential or inst in inside or inst in patch.spares or len(cell.outputs) != 1:
            continue
        pins = database.connections[inst]
        output = pins.get(cell.outputs[0])
        if output is None or output not in ordered:
            continue
        low_pins = {}
        high_pins = {}
        for pin in cell.inputs:
            value = current.get(pins.get(pin), (None,))[0]
            if value in low_bits:
                low_pins[low_bits[value]] = pin
            elif value in high_bits:
                high_pins[high_bits[value]] = pin
        if not set(low_pins) & set(high_pins):
            continue
        inputs, evaluate = keys.function(master, cell.outputs[0])

        def value_with(changed, net):
            return evaluate(*[ordered[net][0] if name == changed else ordered[pins[name]][0] if pins.get(name) else 0
                              for name in inputs])

        for bit in sorted(set(low_pins) & set(high_pins)):
            for pin, other in ((high_pins[bit], low_pins[bit]), (low_pins[bit], high_pins[bit])):
                if value_with(pin, pins[other]) == ordered[output][0]:
                    patch.connect(inst, pin, pins[other])
                    folded += 1
                    break
    return folded


def hold_orders(path, patch, keys):
    lines = []
    for line in open(path):
        text = line.split("#")[0].strip()
        if not text:
            continue
        match = hold_pattern.match(text)
        if not match:
            sys.exit(f"eco_patch: {path}: cannot read '{text}'")
        lines.append(hold_order(f"{match.group(1)} < {match.group(2)}", match.group(1), match.group(2), patch, keys))
    return lines


# patch

class Patch:
    def __init__(self, database, library, prefix, spares=(), metal=False):
        self.database = database
        self.library = library
        self.prefix = prefix
        self.operations = []
        self.touched = set()
        self.connected = set()
        self.added = []
        self.removed = []
        self.spares = set(spares)
        self.metal = metal
        self.inverter = "sky130_fd_sc_hd__inv_1"
        self.constants = {}
        self.route_layers = []

    def name_for(self, wanted, taken):
        name = wanted
        while name in taken:
            name = f"{self.prefix}_{name}"
        return name

    def new_net(self, wanted):
        name = self.name_for(wanted, self.database.net_names)
        self.database.net_names[name] = database_name(name)
        self.database.loads[name] = []
        self.operations.append(("net", name))
        return name

    def new_cell(self, wanted, master):
        name = self.name_for(wanted, self.database.masters)
        self.database.masters[name] = master
        self.database.connections[name] = {}
        self.database.inst_names.setdefault(name, database_name(name))
        self.operations.append(("cell", name, master))
        self.added.append(name)
        return name

    def connect(self, inst, pin, net):
        database = self.database
        old = database.connections[inst].get(pin)
        if old == net:
            return
        output = self.library[database.masters[inst]].pins.get(re.sub(r"\[.*", "", pin)) == "output"
        if old is not None:
            if output:
                database.driver.pop(old, None)
            else:
                database.loads[old].remove((inst, pin))
            self.touched.add(old)
        database.connections[inst][pin] = net
        if output:
            database.driver[net] = (inst, pin)
        else:
            database.loads[net].append((inst, pin))
        self.touched.add(net)
        self.connected.add((inst, pin))
        self.operations.append(("connect", inst, pin, net))

    def remove_cell(self, inst):
        database = self.database
        cell = self.library[database.masters[inst]]
        for pin, net in list(database.connections[inst].items()):
            if cell.pins.get(re.sub(r"\[.*", "", pin)) == "output":
                database.driver.pop(net, None)
            else:
                database.loads[net].remove((inst, pin))
            self.touched.add(net)
        del database.connections[inst]
        del database.masters[inst]
        self.operations.append(("remove", inst))
        if inst in self.added:
            self.added.remove(inst)
        else:
            self.removed.append(inst)

    def constant(self, value, x, y):
        return constant_net(self, self.pool, value, x, y)

    def take_spare(self, cell, spare):
        """Hands the connections of a new cell to a spare."""
        database = self.database
        master = database.masters.pop(cell)
        pins = database.connections.pop(cell)
        for pin, net in pins.items():
            if pin_direction(self.library, master, pin) == "output":
                database.driver.pop(net, None)
            else:
                database.loads[net].remove((cell, pin))
        self.operations = [operation for operation in self.operations
                           if not (operation[0] in ("cell", "connect") and operation[1] == cell)]
        self.connected = {(inst, pin) for inst, pin in self.connected if inst != cell}
        self.added.remove(cell)
        database.locations.pop(cell, None)
        for pin, net in pins.items():
            current = database.connections[spare].get(pin)
            if current is not None and current != net and pin_direction(self.library, master, pin) == "output":
                self.merge_net(net, current)
            else:
                self.connect(spare, pin, net)

    def merge_net(self, net, into):
        """Moves the loads of a new net onto a spare's output net.

        A spare register keeps the net on its output, which feeds the next
        scan data pin, so that its chain keeps its length and order."""
        database = self.database
        for inst, pin in database.loads.pop(net, []):
            database.connections[inst][pin] = into
            database.loads[into].append((inst, pin))
        for port in database.port_loads.pop(net, []):
            database.port_nets[port] = into
            database.port_loads[into].append(port)
        database.net_names.pop(net, None)
        self.touched.discard(net)
        self.touched.add(into)
        operations = []
        for operation in self.operations:
            if operation[0] == "net" and operation[1] == net:
                continue
            if operation[0] == "connect" and operation[3] == net:
                operation = operation[:3] + (into,)
            if operation[0] == "port" and operation[2] == net:
                operation = (operation[0], operation[1], into)
            operations.append(operation)
        self.operations = operations

    def drop_cell(self, inst):
        """Takes back a new cell that the patch has not placed yet."""
        database = self.database
        master = database.masters.pop(inst)
        for pin, net in database.connections.pop(inst).items():
            if pin_direction(self.library, master, pin) == "output":
                database.driver.pop(net, None)
            else:
                database.loads[net].remove((inst, pin))
        self.operations = [operation for operation in self.operations
                           if not (operation[0] in ("cell", "connect") and operation[1] == inst)]
        self.connected = {(cell, pin) for cell, pin in self.connected if cell != inst}
        self.added.remove(inst)
        database.locations.pop(inst, None)

    def remove_net(self, net):
        self.database.driver.pop(net, None)
        self.database.loads.pop(net, None)
        self.touched.discard(net)
        self.operations.append(("remove_net", net))

    def connect_port(self, port, net):
        database = self.database
        old = database.port_nets.get(port)
        if old == net:
            return
        if old is not None:
            database.port_loads[old].remove(port)
            self.touched.add(old)
        database.port_nets[port] = net
        database.port_loads[net].append(port)
        self.touched.add(net)
        self.operations.append(("port", port, net))

    def sweep(self, candidates):
        """Removes the gates that drive nothing any more, back to registers."""
        # A metal-only patch keeps every cell, dead gates too.
        if self.metal:
            return
        database = self.database
        library = self.library
        work = list(candidates)
        while work:
            net = work.pop()
            if net not in database.loads and net not in database.driver:
                continue
            # antenna diodes are no loads
            loads = [load for load in database.loads.get(net, [])
                     if library[database.masters[load[0]]].outputs]
            if loads or database.port_loads.get(net):
                continue
            driver = database.driver.get(net)
            if driver and (driver[0] == "" or driver[0] in self.spares):
                continue
            if driver:
                inst = driver[0]
                cell = library[database.masters[inst]]
                if cell.sequential:
                    continue
                other_outputs = [out_net for out_pin, out_net in database.connections[inst].items()
                                 if cell.pins.get(out_pin) == "output" and out_net != net
                                 and (database.loads.get(out_net) or database.port_loads.get(out_net))]
                if other_outputs:
                    continue
            for diode, _pin in list(database.loads.get(net, [])):
                if diode not in self.spares:
                    self.remove_cell(diode)
            if driver:
                inputs = [in_net for in_pin, in_net in database.connections[driver[0]].items()
                          if library[database.masters[driver[0]]].pins.get(in_pin) == "input"]
                outputs_of = [out_net for out_pin, out_net in database.connections[driver[0]].items()
                              if library[database.masters[driver[0]]].pins.get(out_pin) == "output"]
                self.remove_cell(driver[0])
                for out_net in outputs_of:
                    if out_net != net and not database.loads.get(out_net):
                        self.remove_net(out_net)
                work.extend(inputs)
            self.remove_net(net)


# spares
# A metal-only patch makes and removes no cell. Each cell that it needs takes
# a free spare of the same master: first at the place where its connections
# are, then again in rounds, so that cells of one cone end near each other.
# Constants come from the nearest tie output of the right value.

def pin_direction(library, master, pin):
    return library[master].pins.get(re.sub(r"\[.*", "", pin))


def tie_source(database, library, net):
    driver = database.driver.get(net)
    return bool(driver and driver[0]) and library[database.masters[driver[0]]].tie_value(driver[1]) is not None


def spare_is_free(database, library, inst):
    """Outputs that drive nothing, and inputs on ties, clocks aside.

    A spare register sits in a scan chain, so its scan pins and the next scan
    data pin on its output do not count as use."""
    master = database.masters[inst]
    chained = "SCD" in library[master].pins
    for pin, net in database.connections[inst].items():
        if pin_direction(library, master, pin) == "output":
            loads = [load for load in database.loads.get(net, []) if not (chained and load[1] == "SCD")]
            ports = [port for port in database.port_loads.get(net, []) if not (chained and port.startswith("scan_out"))]
            if loads or ports:
                return False
        elif pin == "CLK" or (chained and pin in ("SCD", "SCE")):
            continue
        elif not tie_source(database, library, net):
            return False
    return True


class Spares:
    def __init__(self, patch):
        self.patch = patch
        database = patch.database
        library = patch.library
        self.free = defaultdict(list)
        for inst in sorted(patch.spares):
            if spare_is_free(database, library, inst):
                self.free[database.masters[inst]].append(inst)
        self.start = {master: list(names) for master, names in self.free.items()}
        self.clock_key = {}

    def read_clocks(self, keys):
        for inst in self.patch.spares:
            clock = self.patch.database.connections[inst].get("CLK")
            if clock is not None:
                self.clock_key[inst] = keys.get(clock, (None,))[0]

    def master(self, kind):
        """The spare master of a kind, such as inv or mux2."""
        masters = sorted(master for master in self.start if base_master(master) == f"sky130_fd_sc_hd__{kind}")
        if not masters:
            sys.exit(f"eco_patch: the spare cells have no {kind}, which the metal-only patch needs")
        return masters[0]

    def flop_master(self, new_master, inst):
        """The spare register that serves a new register of this master."""
        kind = base_master(new_master).replace("sky130_fd_sc_hd__", "")
        if kind == "dfstp":
            return self.master("sdfstp")
        if kind not in ("dfxtp", "dfrtp", "edfxtp"):
            sys.exit(f"eco_patch: no spare register serves {inst} ({new_master})")
        return self.master("sdfrtp")


def place_of(database, inst):
    return database.locations[inst][:2]


def nearest(points, x, y):
    return min(points, key=lambda item: (abs(item[1][0] - x) + abs(item[1][1] - y), item[0]))


def constant_net(patch, spares, value, x, y):
    """The net of the nearest tie output of the value."""
    database = patch.database
    library = patch.library
    choices = []
    for inst, master in database.masters.items():
        cell = library[master]
        if cell.inputs or inst not in database.locations:
            continue
        for pin in cell.outputs:
            if cell.tie_value(pin) != value:
                continue
            choices.append(((inst, pin), place_of(database, inst)))
    if not choices:
        sys.exit(f"eco_patch: no tie cell gives a constant {value}")
    (inst, pin), _place = nearest(choices, x, y)
    net = database.connections[inst].get(pin)
    if net is None:
        if inst in spares.free.get(database.masters[inst], []):
            spares.free[database.masters[inst]].remove(inst)
        patch.constants[inst] = True
        net = patch.new_net(f"{patch.prefix}_{inst}_{pin}")
        patch.connect(inst, pin, net)
    return net


def connection_centre(patch, inst):
    """Mean place of the cells on a cell's nets, clock, ties and wide nets aside."""
    database = patch.database
    points = []
    for pin, net in database.connections[inst].items():
        if pin == "CLK" or tie_source(database, patch.library, net):
            continue
        members = list(database.loads.get(net, []))
        if net in database.driver:
            members.append(database.driver[net])
        if len(members) > 32:
            continue
        for other, _pin in members:
            if other and other != inst and other in database.locations:
                points.append(place_of(database, other))
    if not points:
        return place_of(database, inst)
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def split_multiplexers(patch, spares, far, reach):
    """Rebuilds multiplexers from NAND gates and an inverter, as
    NAND(NAND(A1, S), NAND(A0, not S)).

    An A21OI with its B1 pin low and an O21AI with its A2 pin low are NAND
    gates too. Each gate takes the kind of which most free spares lie within
    reach of the multiplexer's place, less those that earlier gates took, so
    that the plain NAND2 spares stay for the gates that synthesis chose."""
    database = patch.database
    kinds = {spares.master("nand2"): ("A", "B", None),
             spares.master("a21oi"): ("A1", "A2", "B1"),
             spares.master("o21ai"): ("A1", "B1", "A2")}
    taken = defaultdict(int)
    inverted = {}

    def nand_gate(name, first, second, output, place):
        counts = {}
        for master in kinds:
            near = sum(1 for spare in spares.free.get(master, [])
                       if abs(place_of(database, spare)[0] - place[0]) + abs(place_of(database, spare)[1] - place[1]) <= reach)
            counts[master] = near - taken[master]
        master = max(kinds, key=lambda kind: (counts[kind], kind == spares.master("nand2")))
        taken[master] += 1
        pin_a, pin_b, low = kinds[master]
        gate = patch.new_cell(name, master)
        patch.connect(gate, pin_a, first)
        patch.connect(gate, pin_b, second)
        if low is not None:
            patch.connect(gate, low, patch.constant(0, place[0], place[1]))
        patch.connect(gate, "Y", output)
        database.locations[gate] = place

    for inst in sorted(far):
        pins = dict(database.connections[inst])
        place = connection_centre(patch, inst) + ("PLACED",)
        patch.drop_cell(inst)
        select = pins["S"]
        if select not in inverted:
            inverter = patch.new_cell(f"{inst}_select", patch.inverter)
            inverted[select] = patch.new_net(f"{inst}_select_Y")
            patch.connect(inverter, "A", select)
            patch.connect(inverter, "Y", inverted[select])
            database.locations[inverter] = place
        gates = []
        for name, first, second in (("one", pins["A1"], select), ("zero", pins["A0"], inverted[select])):
            output = patch.new_net(f"{inst}_{name}_Y")
            nand_gate(f"{inst}_{name}", first, second, output, place)
            gates.append(output)
        nand_gate(f"{inst}_out", gates[0], gates[1], pins["X"], place)


def port_cone(patch, ports):
    """New cells that an input port in the list reaches through gates alone."""
    database = patch.database
    library = patch.library
    reached = {}

    def reaches(net):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in reached:
                if reached[current]:
                    return True
                continue
            driver = database.driver.get(current)
            if driver is None:
                continue
            if driver[0] == "":
                if driver[1] in ports:
                    return True
                continue
            cell = library[database.masters[driver[0]]]
            if cell.sequential:
                continue
            stack.extend(net for pin, net in database.connections[driver[0]].items()
                         if cell.pins.get(re.sub(r"\[.*", "", pin)) == "input")
        return False

    cone = set()
    for inst in patch.added:
        cell = library[database.masters[inst]]
        for pin, net in database.connections[inst].items():
            if cell.pins.get(re.sub(r"\[.*", "", pin)) != "input":
                continue
            if net not in reached:
                reached[net] = reaches(net)
            if reached[net]:
                cone.add(inst)
    return cone


def assign_spares(patch, spares, clocks, first=(), rounds=12, named=None):
    """Maps each new cell of the patch onto a free spare; returns the map.

    The cells in first choose their spares before the others, and a cell in
    named takes the spare that it names."""
    database = patch.database
    library = patch.library
    named = named or {}
    for inst, spare in named.items():
        database.locations[inst] = database.locations[spare]
    cells = sorted((inst for inst in patch.added if inst not in named), key=lambda inst: inst not in first)
    wanted = defaultdict(list)
    for inst in cells:
        wanted[database.masters[inst]].append(inst)
    missing = []
    needs = []
    for master, names in sorted(wanted.items()):
        have = [spare for spare in spares.free.get(master, [])
                if all(spares.clock_key.get(spare) == clocks[inst] for inst in names if inst in clocks)]
        needs.append(f"{master} {len(names)} of {len(have)} free")
        if len(names) > len(have):
            missing.append(f"{master}: {len(names)} needed, {len(have)} free")
    if missing:
        sys.exit("eco_patch: the spare cells are too few for the metal-only patch: " + "; ".join(missing)
                 + ". The patch needs " + ", ".join(needs))

    assigned = dict(named)
    for _round in range(rounds):
        moved = 0
        for inst in cells:
            master = database.masters[inst]
            previous = assigned.pop(inst, None)
            if previous is not None:
                spares.free[master].append(previous)
            x, y = connection_centre(patch, inst)
            pool = [(spare, place_of(database, spare)) for spare in spares.free[master]
                    if inst not in clocks or spares.clock_key.get(spare) == clocks[inst]]
            spare, place = nearest(pool, x, y)
            spares.free[master].remove(spare)
            assigned[inst] = spare
            database.locations[inst] = (place[0], place[1], "PLACED")
            if spare != previous:
                moved += 1
        if not moved:
            break
    return assigned


def members(netlist):
    result = defaultdict(set)
    for inst, pins in netlist.connections.items():
        for pin, net in pins.items():
            result[net].add((inst, pin))
    for port, net in netlist.port_nets.items():
        result[net].add(("", port))
    return result


def write_script(path, patch, centre, start_members, assigned, swapped=()):
    """The patch as edits of the database, and the lists that the layout
    session reads: nets touched and extended, new cells, spares taken."""
    database = patch.database

    def quoted_inst(name):
        return "{" + database.inst_names.get(name, database_name(name)) + "}"

    def quoted(name):
        return "{" + database.net_names.get(name, database_name(name)) + "}"

    with open(path, "w") as script:
        for operation in patch.operations:
            kind = operation[0]
            if kind == "net":
                script.write(f"eco_net {quoted(operation[1])}\n")
            elif kind == "cell":
                name = operation[1]
                x, y = database.locations.get(name, (centre[0], centre[1], ""))[:2]
                script.write(f"eco_cell {quoted_inst(name)} {operation[2]} {x} {y}\n")
            elif kind == "connect":
                script.write(f"eco_connect {quoted_inst(operation[1])} {operation[2]} {quoted(operation[3])}\n")
            elif kind == "remove":
                script.write(f"eco_remove {quoted_inst(operation[1])}\n")
            elif kind == "remove_net":
                script.write(f"eco_remove_net {quoted(operation[1])}\n")
            elif kind == "port":
                script.write(f"eco_port {operation[1]} {quoted(operation[2])}\n")
        for layers, nets in patch.route_layers:
            script.write(f"lappend eco_route_layers {layers} [list {' '.join(quoted(net) for net in nets)}]\n")
        end_members = members(database)
        touched = sorted(net for net in end_members if end_members[net] != start_members.get(net))
        extended = [net for net in touched if end_members[net] - start_members.get(net, set())]
        for name, items, quote in (("eco_touched_nets", touched, quoted), ("eco_extended_nets", extended, quoted),
                                   ("eco_new_cells", patch.added + list(swapped), quoted_inst),
                                   ("eco_spare_cells", sorted(assigned.values()), quoted_inst)):
            script.write(f"set {name} [list \\\n")
            for item in items:
                script.write(f"  {quote(item)} \\\n")
            script.write("]\n")
    return touched


# edits
# A change that synthesis spreads over the cones of many registers, such as
# a new term deep in control logic, is given as an edit of the routed
# netlist instead: new cells on free spares of named kinds, or on a named
# spare, and pins of base cells handed to the nets that they make; a pin
# given 0 or 1 takes the nearest tie of that value. An edit may keep nets to
# a range of layers. It names the pins and nets that it expects and stops
# where one differs. Random signatures seldom reach a term that rare, so the
# equivalence proof of the routed netlist against the changed RTL is the
# edit's check.

def read_edit(path):
    lines = []
    with open(path) as edit:
        for number, line in enumerate(edit, 1):
            words = line.split("#")[0].split()
            if words:
                lines.append((f"{path}:{number}", words))
    return lines


def apply_edit(path, patch):
    """Applies the edit to the database; returns the new cells."""
    database = patch.database
    library = patch.library
    made_nets = {}
    made_cells = {}
    named = {}
    constants = []
    for where, words in read_edit(path):
        operation, operands = words[0], words[1:]

        def net_of(name):
            if name in made_nets:
                return made_nets[name]
            if name in database.driver or name in database.loads:
                return name
            sys.exit(f"eco_patch: {where}: no net {name} in the database")

        if operation == "expect" and len(operands) == 3:
            inst, pin, net = operands
            if inst not in database.connections:
                sys.exit(f"eco_patch: {where}: no cell {inst} in the database")
            if database.connections[inst].get(pin) != net:
                sys.exit(f"eco_patch: {where}: {inst}/{pin} is on {database.connections[inst].get(pin)}, not {net}")
        elif operation == "net" and len(operands) == 1:
            made_nets[operands[0]] = patch.new_net(f"{patch.prefix}_{operands[0]}")
        elif operation == "cell" and len(operands) in (2, 3):
            master = patch.pool.master(operands[1])
            made_cells[operands[0]] = patch.new_cell(f"{patch.prefix}_{operands[0]}", master)
            if len(operands) == 3:
                spare = operands[2]
                if spare not in patch.pool.free.get(master, []):
                    sys.exit(f"eco_patch: {where}: {spare} is no free spare {operands[1]}")
                patch.pool.free[master].remove(spare)
                named[made_cells[operands[0]]] = spare
        elif operation == "connect" and len(operands) == 3 and operands[0] in made_cells and operands[2] in ("0", "1"):
            constants.append((made_cells[operands[0]], operands[1], int(operands[2])))
        elif operation == "connect" and len(operands) == 3 and operands[0] in made_cells:
            patch.connect(made_cells[operands[0]], operands[1], net_of(operands[2]))
        elif operation == "layers" and len(operands) > 1 and re.fullmatch(r"\w+-\w+", operands[0]):
            patch.route_layers.append((operands[0], [net_of(name) for name in operands[1:]]))
        elif operation == "move" and len(operands) == 3 and operands[0] in database.connections:
            inst, pin, net = operands
            if pin not in database.connections[inst] or pin_direction(library, database.masters[inst], pin) != "input":
                sys.exit(f"eco_patch: {where}: {inst} has no connected input {pin}")
            patch.connect(inst, pin, net_of(net))
        else:
            sys.exit(f"eco_patch: {where}: cannot read '{' '.join(words)}'")
    # a constant comes from the tie nearest the named spare, or else nearest
    # the cell's other connections
    for inst, pin, value in constants:
        x, y = place_of(database, named[inst]) if inst in named else connection_centre(patch, inst)
        patch.connect(inst, pin, patch.constant(value, x, y))
    # A spare register keeps its clock leaf and its place in its chain.
    for name, inst in made_cells.items():
        kept = ("CLK", "SCD", "SCE") if library[database.masters[inst]].sequential else ()
        unconnected = sorted(set(library[database.masters[inst]].pins) - set(database.connections[inst]) - set(kept))
        if unconnected:
            sys.exit(f"eco_patch: {path}: cell {name} leaves {', '.join(unconnected)} unconnected")
    return list(made_cells.values()), named


def edit_main(args, database, patch, start_members):
    cells, named = apply_edit(args.edit, patch)
    assigned = assign_spares(patch, patch.pool, {}, named=named)
    for cell, spare in assigned.items():
        patch.take_spare(cell, spare)
    write_script(args.patch, patch, (0, 0), start_members, assigned)
    with open(args.chains) as source, open(args.chains_out, "w") as target:
        target.write(source.read())
    used = defaultdict(list)
    for spare in assigned.values():
        used[database.masters[spare]].append(spare)
    for inst in patch.constants:
        used[database.masters[inst]].append(inst)
    with open(args.report, "w") as report:
        report.write(f"edit {args.edit}\n")
        report.write(f"cells added {len(cells)}\n")
        report.write(f"spares taken {sum(len(names) for names in used.values())}\n")
        for master in sorted(set(patch.pool.start) | set(used)):
            report.write(f"spares {master} taken {len(used[master])} of {len(patch.pool.start.get(master, []))}\n")
        for cell, spare in sorted(assigned.items()):
            report.write(f"spare {spare} {database.masters[spare]} for {cell}\n")


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="functional patch of a routed database")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--old", required=True, help="netlist that the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="connectivity dump of the database")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--hold", action="append", default=["scan_out*"],
                        help="output ports left out of the comparison")
    parser.add_argument("--orders", help="orders of register buses that the patch holds")
    parser.add_argument("--spares", help="pattern of the spare cells' names, which only a metal-only patch uses")
    parser.add_argument("--metal-only", action="store_true", help="take spares for new cells and remove none")
    parser.add_argument("--priority-port", action="append", default=[],
                        help="input port whose new cells choose their spares first")
    parser.add_argument("--edit", help="an edit of the routed netlist in place of the copied cones")
    parser.add_argument("--multiplexer-reach", type=float,
                        help="um from a new multiplexer's place beyond which NAND2 gates rebuild it")
    args = parser.parse_args()
    if args.metal_only and not args.spares:
        sys.exit("eco_patch: --metal-only needs --spares")

    library = {}
    for path in args.lib:
        read_liberty(path, False, library)
    for path in args.macro_lib:
        read_liberty(path, True, library)

    old = read_verilog(args.old)
    new = read_verilog(args.new)
    database, directions = read_dump(args.database)
    old.build(library)
    new.build(library)
    database.build(library, directions)

    start_members = members(database)
    spare_pattern = re.compile(fnmatch.translate(args.spares)) if args.spares else None
    spare_cells = {inst for inst in database.masters if spare_pattern and spare_pattern.match(inst)}
    if args.metal_only and not spare_cells:
        sys.exit(f"eco_patch: no cell of the database matches the spares' pattern {args.spares}")
    patch = Patch(database, library, args.prefix, spare_cells, args.metal_only)
    if args.metal_only:
        patch.pool = Spares(patch)
        patch.inverter = patch.pool.master("inv")

    keys = Keys(library)
    if args.edit:
        if not args.metal_only:
            sys.exit("eco_patch: an edit takes spares, so it needs --metal-only")
        edit_main(args, database, patch, start_members)
        return
    old_keys = keys.of(old)
    new_keys = keys.of(new)
    orders = hold_orders(args.orders, patch, keys) if args.orders else []
    database_keys = keys.of(database)
    if args.metal_only:
        patch.pool.read_clocks(database_keys)

    # endpoints
    def endpoints(netlist):
        return {inst for inst, master in netlist.masters.items() if library[master].sequential}

    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    changed = []
    unsure = []
    to_prove = []
    for inst in sorted(new_endpoints & old_endpoints):
        old_inputs = endpoint_keys(old, old_keys, library, inst)
        new_inputs = endpoint_keys(new, new_keys, library, inst)
        if base_master(old.masters[inst]) != base_master(new.masters[inst]) or \
                old_inputs.keys() != new_inputs.keys():
            changed.append(inst)
            continue
        differing = [pin for pin in new_inputs if old_inputs[pin] != new_inputs[pin]]
        if any(old_inputs[pin] == -1 or new_inputs[pin] == -1
               or old_inputs[pin][0] != new_inputs[pin][0] for pin in differing):
            changed.append(inst)
        elif differing:
            to_prove.append((inst, differing))
        elif any(key != -1 and weak(key) and key[0] not in (0, MASK) for key in new_inputs.values()):
            unsure.append(inst)
    pairs = [(old.connections[inst][pin], new.connections[inst][pin]) for inst, pins in to_prove for pin in pins]
    verdicts = iter(same_by_solver(pairs, old, new, library, args.solver))
    proved = []
    for inst, pins in to_prove:
        if all([next(verdicts) for _ in pins]):
            proved.append(inst)
        else:
            changed.append(inst)
    changed.sort()

    # Clock gates belong to the frozen clock tree, so a metal-only patch keeps
    # their enables. A register behind a kept gate stays as it is where the
    # solver shows that it takes the same value at every edge under the old
    # enable as under the new one: a wider enable that only adds cycles in
    # which the register holds its value changes nothing. A register that
    # the new enable would load where the old one does not is left to the
    # patch, and a new register behind the gate takes its enable on a spare
    # multiplexer as usual.
    kept_gates = []
    gated_same = []
    if args.metal_only:
        def gate_of(netlist, inst):
            driver = netlist.driver.get(netlist.connections[inst].get("CLK"))
            if driver and driver[0] and driver[1] == "GCLK":
                return driver[0]
            return None

        kept_gates = [inst for inst in changed if "GCLK" in library[new.masters[inst]].pins]
        items = []
        for inst in changed:
            if inst in kept_gates or not library[new.masters[inst]].sequential:
                continue
            new_gate = gate_of(new, inst)
            old_gate = gate_of(old, inst)
            if new_gate is None or new_gate not in kept_gates or old_gate != new_gate:
                continue
            old_pins = old.connections[inst]
            new_pins = new.connections[inst]
            if "D" not in old_pins or "D" not in new_pins:
                continue
            items.append((inst, old.connections[old_gate]["GATE"], old_pins["D"],
                          new.connections[new_gate]["GATE"], new_pins["D"]))
        for item, same in zip(items, same_gated_by_solver(items, old, new, library, args.solver)):
            if same:
                gated_same.append(item[0])
        changed = [inst for inst in changed if inst not in kept_gates and inst not in gated_same]
    added = sorted(new_endpoints - old_endpoints)
    gone = sorted(old_endpoints - new_endpoints)
    held = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.hold]
    outputs = []
    to_prove = []
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or any(pattern.match(port) for pattern in held):
            continue
        old_key = old_keys.get(old.port_nets.get(port))
        new_key = new_keys.get(new.port_nets.get(port))
        if old_key is None or new_key is None or old_key[0] != new_key[0]:
            outputs.append(port)
        elif old_key != new_key:
            to_prove.append(port)
    pairs = [(old.port_nets[port], new.port_nets[port]) for port in to_prove]
    for port, same in zip(to_prove, same_by_solver(pairs, old, new, library, args.solver)):
        if not same:
            outputs.append(port)

    for inst in changed + gone:
        if inst not in database.masters:
            sys.exit(f"eco_patch: {inst} is not in the database")

    # database nets by key, nets after buffers last
    by_key = {}
    candidates = defaultdict(list)
    for net, key in database_keys.items():
        if net in database.driver and database.driver[net][0] in spare_cells:
            continue
        if net in database.driver and database.driver[net][0]:
            candidates[key].append(net)
        driver = database.driver.get(net)
        rank = 1
        if driver and driver[0] and library[database.masters[driver[0]]].buffer:
            rank = 2
        if driver is None or driver[0] == "":
            rank = 0 if driver else 3
        if key not in by_key or rank < by_key[key][0]:
            by_key[key] = (rank, net)

    copies = {}
    nets = {}
    near = [0, 0]
    clocks = {}

    def endpoint_copy(inst):
        """Creates a new register, clock gate or macro of the new netlist."""
        if inst in copies:
            return copies[inst]
        master = scan_twin(new.masters[inst], library)
        if patch.metal:
            master = patch.pool.flop_master(new.masters[inst], inst)
        copies[inst] = patch.new_cell(inst, master)
        return copies[inst]

    def hold_mux(register, data, enable):
        """Data pin of a register without enable, held by a spare multiplexer."""
        mux = patch.new_cell(f"{args.prefix}_hold_{len(patch.added)}", patch.pool.master("mux2"))
        output = database.connections[register].get("Q")
        if output is None:
            output = patch.new_net(f"{register}_Q")
            patch.connect(register, "Q", output)
        result = patch.new_net(f"{mux}_X")
        patch.connect(mux, "A0", output)
        patch.connect(mux, "A1", data)
        patch.connect(mux, "S", enable)
        patch.connect(mux, "X", result)
        patch.connect(register, "D", result)

    def need(net):
        """Database net that carries the new netlist's net."""
        if net in nets:
            return nets[net]
        key = new_keys[net]
        driver = new.driver.get(net)
        value = net[6] if net.startswith("<const") else None
        if driver and driver[0]:
            value = library[new.masters[driver[0]]].tie_value(driver[1])
        if value is not None and patch.metal:
            nets[net] = patch.constant(int(value), near[0], near[1])
            return nets[net]
        if value is not None:
            tie = patch.new_cell(f"{args.prefix}_tie_{len(patch.added)}", "sky130_fd_sc_hd__conb_1")
            result = patch.new_net(f"{args.prefix}_tie_{len(patch.added)}")
            patch.connect(tie, "HI" if str(value) == "1" else "LO", result)
            nets[net] = result
            return result
        if key in by_key and by_key[key][0] < 3 and not weak(key):
            nets[net] = by_key[key][1]
            return nets[net]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_patch: {net} has no driver in the new netlist")
        inst, pin = driver
        if inst == "":
            nets[net] = database.port_nets[pin]
            return nets[net]
        cell = library[new.masters[inst]]
        if cell.sequential:
            if inst in database.masters and inst not in gone:
                target = inst
            else:
                target = endpoint_copy(inst)
            current = database.connections[target].get(pin)
            if current is None:
                current = patch.new_net(net)
                patch.connect(target, pin, current)
            nets[net] = current
            return current
        if inst not in copies:
            copies[inst] = patch.new_cell(f"{args.prefix}_{inst}", new.masters[inst])
        copy = copies[inst]
        result = patch.new_net(f"{args.prefix}_{net}" if not net.startswith(args.prefix) else net)
        patch.connect(copy, pin, result)
        nets[net] = result
        for input_pin in cell.inputs:
            source = new.connections[inst].get(input_pin)
            if source is not None:
                patch.connect(copy, input_pin, need(source))
        return result

    # Inputs whose signatures agree but whose sets of leaves differ keep
    # their nets where the solver proves them equal: a held order leaves
    # gates that still read a leaf of no effect.
    to_prove = []
    for inst in changed:
        for pin in library[new.masters[inst]].inputs:
            source = new.connections[inst].get(pin)
            current = database.connections[inst].get(pin)
            if source is None or current is None or current not in database_keys:
                continue
            if database_keys[current][0] == new_keys[source][0] and database_keys[current] != new_keys[source] \
                    and not weak(new_keys[source]):
                to_prove.append((current, source))
    kept_inputs = {pair for pair, same in zip(to_prove, same_by_solver(to_prove, database, new, library, args.solver))
                   if same}

    # changed and new endpoints take their new cones
    swapped = []
    held = []
    for inst in changed:
        target = inst
        near[:] = database.locations[inst][:2]
        twin = base_master(scan_twin(new.masters[inst], library))
        if twin != base_master(database.masters[inst]) and patch.metal:
            # A register that gains an enable keeps its cell and takes a
            # multiplexer that holds its value.
            if twin != base_master(database.masters[inst]).replace("__sdf", "__sedf"):
                sys.exit(f"eco_patch: {inst} needs {twin} in place of {database.masters[inst]}, "
                         "and a metal-only patch keeps every cell")
            held.append(inst)
        elif twin != base_master(database.masters[inst]):
            x, y, _status = database.locations[inst]
            kept = dict(database.connections[inst])
            patch.remove_cell(inst)
            patch.removed.remove(inst)
            target = patch.new_cell(inst, scan_twin(new.masters[inst], library))
            patch.added.remove(target)
            database.locations[target] = (x, y, "PLACED")
            for pin in ("SCD", "SCE", "CLK", "Q", "Q_N"):
                if pin in kept and pin in library[database.masters[target]].pins:
                    patch.connect(target, pin, kept[pin])
            swapped.append(inst)
        if inst in held:
            hold_mux(inst, need(new.connections[inst]["D"]), need(new.connections[inst]["DE"]))
            continue
        for pin in library[new.masters[inst]].inputs:
            source = new.connections[inst].get(pin)
            current = database.connections[target].get(pin)
            if source is None:
                continue
            if current is not None and database_keys.get(current) == new_keys[source] \
                    and not weak(new_keys[source]):
                continue
            if (current, source) in kept_inputs:
                continue
            patch.connect(target, pin, need(source))
    for inst in added:
        target = endpoint_copy(inst)
        pins = new.connections[inst]
        enable = pins.get("DE")
        if patch.metal:
            # A spare register runs on the ungated clock, so the enable of a
            # clock gate or of the register goes to a holding multiplexer.
            clock = pins["CLK"]
            gate = new.driver.get(clock, ("", ""))[0]
            if gate and library[new.masters[gate]].sequential:
                if enable is not None:
                    sys.exit(f"eco_patch: {inst} has an enable behind a clock gate, which no spare serves")
                enable = new.connections[gate]["GATE"]
                clock = new.connections[gate]["CLK"]
            clocks[target] = new_keys[clock][0]
        for pin, source in pins.items():
            if pin == "CLK" or (patch.metal and enable is not None and pin in ("D", "DE")):
                continue
            if library[new.masters[inst]].pins.get(re.sub(r"\[.*", "", pin)) == "input":
                patch.connect(target, pin, need(source))
        if patch.metal and enable is not None:
            hold_mux(target, need(pins["D"]), need(enable))
        for pin in library[new.masters[inst]].outputs:
            source = new.connections[inst].get(pin)
            if source is not None and source in nets:
                continue
            if source is not None and new.loads.get(source):
                need(source)

    # outputs
    for port in outputs:
        target = need(new.port_nets[port])
        current = database.port_nets[port]
        driver = database.driver.get(current)
        if driver and driver[0] and library[database.masters[driver[0]]].buffer \
                and len(database.loads[current]) == 0:
            buffer_input = library[database.masters[driver[0]]].inputs[0]
            patch.connect(driver[0], buffer_input, target)
        else:
            patch.connect_port(port, target)

    # scan and clock of new flops
    chains = []
    with open(args.chains) as chain_file:
        header = chain_file.readline()
        for line in chain_file:
            chain, order, flop = line.split()
            while len(chains) <= int(chain):
                chains.append([])
            chains[int(chain)].append(flop)
    chain_of = {flop: index for index, chain in enumerate(chains) for flop in chain}

    def location(inst):
        return database.locations.get(inst, (None, None, None))[:2]

    # First places of new cells: the mean of the cells that they drive, so
    # that a copied cone stands by the register that it feeds and its long
    # wires come from its leaves, where a repair buffers them at the source.
    # A cell that drives none of them takes the mean of its neighbours.
    def neighbours(inst, outputs_only):
        points = []
        for pin, net in database.connections[inst].items():
            output = library[database.masters[inst]].pins.get(re.sub(r"\[.*", "", pin)) == "output"
            if outputs_only and not output:
                continue
            if not outputs_only and len(database.loads.get(net, [])) > 32:
                continue
            others = list(database.loads.get(net, []))
            if not outputs_only and net in database.driver:
                others.append(database.driver[net])
            for other, _pin in others:
                if other and other != inst and other in database.locations:
                    points.append(database.locations[other][:2])
        return points

    def mean(points):
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points), "PLACED")

    for _ in range(len(patch.added)):
        moved = False
        for inst in patch.added:
            points = neighbours(inst, True)
            if points and database.locations.get(inst) != mean(points):
                database.locations[inst] = mean(points)
                moved = True
        if not moved:
            break
    for _ in range(4):
        for inst in patch.added:
            points = neighbours(inst, False)
            if points and not neighbours(inst, True):
                database.locations[inst] = mean(points)
    placed = [database.locations[inst][:2] for inst in patch.added if inst in database.locations]
    centre = (sum(p[0] for p in placed) // max(1, len(placed)), sum(p[1] for p in placed) // max(1, len(placed)))
    for inst in patch.added:
        database.locations.setdefault(inst, (centre[0], centre[1], "PLACED"))

    # The paths from an input port with a large input delay have the least
    # time, so the new cells on them choose their spares first.
    critical = port_cone(patch, set(args.priority_port)) if patch.metal and args.priority_port else set()
    assigned = assign_spares(patch, patch.pool, clocks, critical) if patch.metal else {}

    # Spare multiplexers are few outside the configuration cluster, and one
    # taken from afar puts two long wires on a path that ran inside a
    # cluster. A multiplexer whose spare lies beyond reach of the cells that
    # it connects to is rebuilt from NAND gates, and the spares are chosen
    # again.
    split = []
    if patch.metal and args.multiplexer_reach is not None:
        multiplexer = patch.pool.master("mux2")
        for inst, spare in sorted(assigned.items()):
            x, y = connection_centre(patch, inst)
            spare_x, spare_y = place_of(database, spare)
            if database.masters[inst] == multiplexer and \
                    abs(spare_x - x) + abs(spare_y - y) > args.multiplexer_reach * 1000:
                split.append(inst)
    if split:
        for inst, spare in assigned.items():
            patch.pool.free[database.masters[inst]].append(spare)
        split_multiplexers(patch, patch.pool, split, args.multiplexer_reach * 1000)
        critical = port_cone(patch, set(args.priority_port)) if args.priority_port else set()
        assigned = assign_spares(patch, patch.pool, clocks, critical)

    # A spare register already sits in a chain, on its own clock leaf, and
    # keeps both.
    new_flops = [inst for inst in patch.added if library[database.masters[inst]].sequential
                 and "SCD" in library[database.masters[inst]].pins and not patch.metal]
    joined = []
    for inst in new_flops:
        source = next(name for name, copy in copies.items() if copy == inst)
        clock_key = new_keys[new.connections[source]["CLK"]]
        x, y = location(inst)
        best = None
        for flop in chain_of:
            if flop not in database.masters:
                continue
            clock_net = database.connections[flop].get("CLK")
            if clock_net is None:
                continue
            if patch.metal and database_keys.get(clock_net, (None,))[0] != clocks[inst]:
                continue
            if not patch.metal and database_keys.get(clock_net) != clock_key:
                continue
            fx, fy = location(flop)
            distance = abs(fx - x) + abs(fy - y)
            if best is None or distance < best[0]:
                best = (distance, flop)
        if best is None:
            sys.exit(f"eco_patch: no flop on the clock of {inst}")
        neighbour = best[1]
        # The new flop is placed beside its neighbour, whose clock leaf it
        # joins. A spare keeps its place and its own leaf.
        if not patch.metal:
            database.locations[inst] = database.locations[neighbour]
            patch.connect(inst, "CLK", database.connections[neighbour]["CLK"])
        patch.connect(inst, "SCE", database.connections[neighbour]["SCE"])
        patch.connect(inst, "SCD", database.connections[neighbour]["SCD"])
        output = database.connections[inst].get("Q") or patch.new_net(f"{inst}_scan")
        if database.connections[inst].get("Q") is None:
            patch.connect(inst, "Q", output)
        patch.connect(neighbour, "SCD", output)
        chain = chains[chain_of[neighbour]]
        chain.insert(chain.index(neighbour), inst)
        chain_of[inst] = chain_of[neighbour]
        joined.append((inst, chain_of[neighbour], neighbour, database.connections[neighbour]["CLK"]))

    # Loads of a buffered net are taken from the nearest net of its tree.
    def driver_location(net):
        inst = database.driver[net][0]
        return location(inst) if inst in database.locations else (None, None)

    for inst in list(patch.added) + changed:
        x, y = location(inst)
        if x is None:
            continue
        for pin, net in list(database.connections[inst].items()):
            if library[database.masters[inst]].pins.get(re.sub(r"\[.*", "", pin)) != "input":
                continue
            key = database_keys.get(net)
            if (inst, pin) not in patch.connected or pin in ("CLK", "SCD", "SCE"):
                continue
            if key is None or weak(key) or len(candidates.get(key, [])) < 2:
                continue
            best = None
            for candidate in candidates[key]:
                if candidate not in database.driver:
                    continue
                cx, cy = driver_location(candidate)
                if cx is None:
                    continue
                distance = abs(cx - x) + abs(cy - y)
                if best is None or distance < best[0]:
                    best = (distance, candidate)
            if best and best[1] != net:
                patch.connect(inst, pin, best[1])

    # dead gates of the old cones
    patch.sweep(set(patch.touched))

    # registers that the new netlist no longer has
    # A metal-only patch leaves them in place and in their chains.
    for inst in gone if not patch.metal else []:
        scan_in = database.connections[inst].get("SCD")
        output = database.connections[inst].get("Q") or database.connections[inst].get("Q_N")
        for load, pin in list(database.loads.get(output, [])):
            if pin == "SCD":
                patch.connect(load, pin, scan_in)
            else:
                sys.exit(f"eco_patch: {inst} still drives {load}/{pin}")
        for port in list(database.port_loads.get(output, [])):
            patch.connect_port(port, scan_in)
        inputs = [net for pin, net in database.connections[inst].items()
                  if library[database.masters[inst]].pins.get(pin) == "input"]
        patch.remove_cell(inst)
        chain = chains[chain_of[inst]]
        chain.remove(inst)
        patch.sweep(inputs + [output])

    # new cells onto their spares
    for cell, spare in assigned.items():
        patch.take_spare(cell, spare)
        for chain in chains:
            if cell in chain:
                chain[chain.index(cell)] = spare
    joined = [(assigned.get(inst, inst), chain, neighbour, clock) for inst, chain, neighbour, clock in joined]

    # patch script
    touched = write_script(args.patch, patch, centre, start_members, assigned, swapped)

    with open(args.chains_out, "w") as chain_file:
        chain_file.write(header)
        for index, chain in enumerate(chains):
            for order, flop in enumerate(chain):
                chain_file.write(f"{index} {order} {flop}\n")

    with open(args.report, "w") as report:
        report.write(f"registers changed {len(changed)}\n")
        report.write(f"registers added {len(added)}\n")
        report.write(f"registers removed {len(gone)}\n")
        report.write(f"outputs changed {len(outputs)}\n")
        report.write(f"registers unchanged on nearly constant inputs {len(unsure)}\n")
        report.write(f"registers proved unchanged by the solver {len(proved)}\n")
        if patch.metal:
            report.write(f"clock gates kept {len(kept_gates)}\n")
            report.write(f"registers behind kept gates proved unchanged {len(gated_same)}\n")
        report.write(f"cells added {len(patch.added)}\n")
        report.write(f"cells removed {len(patch.removed)}\n")
        report.write(f"nets touched {len(touched)}\n")
        if patch.metal:
            used = defaultdict(list)
            for spare in assigned.values():
                used[database.masters[spare]].append(spare)
            for inst in patch.constants:
                if inst in spare_cells:
                    used[database.masters[inst]].append(inst)
            report.write(f"spares taken {sum(len(names) for names in used.values())}\n")
            for master in sorted(set(patch.pool.start) | set(used)):
                report.write(f"spares {master} taken {len(used[master])} of {len(patch.pool.start.get(master, []))}\n")
        for line in orders:
            report.write(line + "\n")
        for inst in changed:
            note = " (new master)" if inst in swapped else " (held by a multiplexer)" if inst in held else ""
            report.write(f"changed {inst}{note}\n")
        for inst in kept_gates:
            report.write(f"kept gate {inst}\n")
        for inst in gated_same:
            report.write(f"unchanged behind kept gate {inst}\n")
        for inst in added:
            report.write(f"added {inst}\n")
        for inst in gone:
            report.write(f"{'left in place' if patch.metal else 'removed'} {inst}\n")
        for inst in split:
            report.write(f"multiplexer {inst} rebuilt from NAND gates\n")
        for inst in sorted(critical):
            report.write(f"first choice {inst}\n")
        for cell, spare in sorted(assigned.items()):
            report.write(f"spare {spare} {database.masters[spare]} for {cell}\n")
        for port in outputs:
            report.write(f"output {port}\n")
        for inst in unsure:
            report.write(f"unsure {inst}\n")
        for inst, chain, neighbour, clock in joined:
            report.write(f"scan {inst} chain {chain} before {neighbour} clock {clock}\n")
        for cell, spare in sorted(assigned.items()):
            if spare in chain_of:
                chain = chain_of[spare]
                report.write(f"scan {spare} chain {chain} position {chains[chain].index(spare)} "
                             f"clock {database.connections[spare]['CLK']} kept\n")


if __name__ == "__main__":
    main()
