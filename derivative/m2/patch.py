#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
import zlib
from collections import defaultdict

import numpy as np

ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
ZERO = np.uint64(0)

# registers whose next state revision 2.2 changes, by output net; the count's
# third bit is new
EXPECTED_CHANGED = {
    "u_core.u_csr.div",
    "u_core.rd_data[0]",
    "u_core.rd_data[1]",
    "u_core.rd_data[2]",
    "u_core.u_seq.adapt_q",
}
EXPECTED_NEW = {"u_core.u_csr.div_count[2]"}
COUNT_BITS = ["u_core.u_csr.div_count[0]", "u_core.u_csr.div_count[1]"]
NEW_COUNT = "u_core.u_csr.div_count[2]"
DIV = "u_core.u_csr.div"
REVISION_PREFIX = "u_core.u_csr.u_revision.g_bit"
CSR_PREFIX = "u_core.u_csr."
NEW_NET_PREFIX = "eco_m2_"

# spare types of a cluster and what the search may build from each; unused
# inputs stay on the cluster's tie-low net
SPARE_MASTERS = {
    "inv": "sg13g2_inv_2",
    "nand": "sg13g2_nand2_2",
    "nor": "sg13g2_nor2_2",
    "aoi": "sg13g2_a21oi_2",
    "mux": "sg13g2_mux2_2",
    "xor": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_4",
}
SPARE_NAMES = {"inv": ["inv0", "inv1"], "nand": ["nand"], "nor": ["nor"], "aoi": ["aoi"],
               "mux": ["mux"], "xor": ["xor"], "buf": ["buf"]}

# gate: spare type, input pins in the order of the search's operands, output
# pin; a pin left out stays on its tie
GATES = {
    "inv": ("inv", ["A"], "Y"),
    "nand": ("nand", ["A", "B"], "Y"),
    "nor": ("nor", ["A", "B"], "Y"),
    "xor": ("xor", ["A", "B"], "X"),
    "and": ("mux", ["S", "A1"], "X"),
    "andn": ("mux", ["S", "A0"], "X"),
    "aoi": ("aoi", ["A1", "A2", "B1"], "Y"),
    "mux": ("mux", ["S", "A0", "A1"], "X"),
}


KIND_TEXT = {"and": "and (A0 on its tie)", "andn": "and-not (A1 on its tie)"}


def gate_value(kind, a, b=None, c=None):
    if kind == "inv":
        return ~a
    if kind == "nand":
        return ~(a & b)
    if kind == "nor":
        return ~(a | b)
    if kind == "xor":
        return a ^ b
    if kind == "and":
        return a & b
    if kind == "andn":
        return b & ~a
    if kind == "aoi":
        return ~((a & b) | c)
    if kind == "mux":
        return (b & ~a) | (c & a)
    raise ValueError(kind)


def fail(message):
    print(f"patch: {message}", file=sys.stderr)
    sys.exit(1)


# liberty
LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIB_TOKEN.findall(text)
    root = ["library", [], {}, []]
    stack = [root]
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if token in (";", ","):
            i += 1
            continue
        following = tokens[i + 1] if i + 1 < count else ""
        if following == ":":
            # the semicolon after a simple attribute is optional
            stack[-1][2][token] = tokens[i + 2].strip('"')
            i += 3
        elif following == "(":
            j = i + 2
            args = []
            while tokens[j] != ")":
                if tokens[j] != ",":
                    args.append(tokens[j].strip('"'))
                j += 1
            j += 1
            if j < count and tokens[j] == "{":
                group = [token, args, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                j += 1
            i = j
        else:
            i += 1
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = None
        self.clock_pins = set()
        self.state_outputs = {}

    @property
    def inputs(self):
        return [p for p, d in self.directions.items() if d == "input"]

    @property
    def outputs(self):
        return [p for p, d in self.directions.items() if d == "output"]

    def data_pins(self):
        return [p for p in self.inputs if p not in self.clock_pins]


def load_library(paths):
    cells = {}
    max_fanout = None
    for path in paths:
        root = parse_liberty_groups(path)
        for library in root[3]:
            if library[0] != "library":
                continue
            if "default_max_fanout" in library[2] and max_fanout is None:
                max_fanout = int(float(library[2]["default_max_fanout"]))
            for group in library[3]:
                if group[0] != "cell":
                    continue
                cell = Cell(group[1][0])
                for sub in group[3]:
                    kind, args, attrs = sub[0], sub[1], sub[2]
                    if kind in ("pin", "bus"):
                        direction = attrs.get("direction", "")
                        if direction == "internal":
                            continue
                        cell.directions[args[0]] = direction
                        if "function" in attrs:
                            cell.functions[args[0]] = attrs["function"]
                        if "state_function" in attrs:
                            cell.state_outputs[args[0]] = attrs["state_function"]
                    elif kind in ("ff", "latch"):
                        cell.sequential = kind
                        clock = attrs.get("clocked_on", attrs.get("enable", ""))
                        cell.clock_pins |= set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", clock))
                    elif kind == "statetable":
                        cell.sequential = "statetable"
                        cell.clock_pins.add("CLK")
                cells[cell.name] = cell
    return cells, max_fanout or 8


# liberty functions as python expressions over numpy words
def function_code(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expr_or():
        left = expr_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {expr_xor()})"
        return left

    def expr_xor():
        left = expr_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {expr_and()})"
        return left

    def expr_and():
        left = expr_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {expr_unary()})"
        return left

    def expr_unary():
        token = take()
        if token == "!":
            value = f"(~{expr_unary()})"
        elif token == "(":
            value = expr_or()
            take()
        elif token == "1":
            value = "ONES"
        elif token == "0":
            value = "ZERO"
        else:
            if token not in pins:
                raise ValueError(f"{text}: unknown pin {token}")
            value = f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    code = expr_or()
    if position[0] != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return code


# verilog netlists as written by yosys and openroad
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.name = ""
        self.ports = {}
        self.instances = {}
        self.masters = {}

    def copy(self):
        other = Netlist()
        other.name = self.name
        other.ports = dict(self.ports)
        other.masters = dict(self.masters)
        other.instances = {name: dict(pins) for name, pins in self.instances.items()}
        return other


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [t[1:] if t.startswith("\\") else t for t in VERILOG_TOKEN.findall(text)]
    netlist = Netlist()
    vectors = {}
    assigns = []
    i = 0
    count = len(tokens)

    def parse_range(j):
        if tokens[j] == "[":
            msb, lsb = int(tokens[j + 1]), int(tokens[j + 3])
            return (msb, lsb), j + 5
        return None, j

    def parse_expr(j):
        if tokens[j] == "{":
            bits = []
            j += 1
            while tokens[j] != "}":
                if tokens[j] == ",":
                    j += 1
                    continue
                part, j = parse_expr(j)
                bits.extend(part)
            return bits, j + 1
        token = tokens[j]
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(number >> k) & 1}" for k in reversed(range(int(width)))], j + 1
        if j + 1 < count and tokens[j + 1] == "[":
            if tokens[j + 3] == ":":
                msb, lsb = int(tokens[j + 2]), int(tokens[j + 4])
                step = -1 if msb >= lsb else 1
                return [f"{token}[{k}]" for k in range(msb, lsb + step, step)], j + 6
            return [f"{token}[{tokens[j + 2]}]"], j + 4
        if token in vectors:
            msb, lsb = vectors[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{k}]" for k in range(msb, lsb + step, step)], j + 1
        return [token], j + 1

    while i < count:
        token = tokens[i]
        if token == "module":
            netlist.name = tokens[i + 1]
            while tokens[i] != ";":
                i += 1
            i += 1
        elif token in ("input", "output", "inout", "wire"):
            bits, j = parse_range(i + 1)
            while tokens[j] != ";":
                if tokens[j] != ",":
                    name = tokens[j]
                    if bits:
                        vectors[name] = bits
                    if token != "wire":
                        names = [f"{name}[{k}]" for k in (range(bits[0], bits[1] - 1, -1) if bits[0] >= bits[1] else range(bits[0], bits[1] + 1))] if bits else [name]
                        for bit in names:
                            netlist.ports[bit] = token
                j += 1
            i = j + 1
        elif token == "assign":
            left, j = parse_expr(i + 1)
            right, j = parse_expr(j + 1)
            assigns.extend(zip(left, right))
            i = j + 1
        elif token == "endmodule":
            i += 1
        else:
            master, name = token, tokens[i + 1]
            j = i + 3
            pins = {}
            while tokens[j] != ")":
                if tokens[j] == ".":
                    pin = tokens[j + 1]
                    j += 3
                    if tokens[j] == ")":
                        j += 1
                        continue
                    bits, j = parse_expr(j)
                    j += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for k, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - k}]"] = bit
                else:
                    j += 1
            netlist.instances[name] = pins
            netlist.masters[name] = master
            i = j + 2
    for number, (left, right) in enumerate(assigns):
        name = f"assign_{number}"
        netlist.instances[name] = {"A": right, "X": left}
        netlist.masters[name] = "sg13g2_buf_1"
    return netlist


def base_pin(pin):
    return pin.split("[")[0]


class Design:
    """connectivity of a netlist against the cell views"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.unknown = set()
        for name, pins in netlist.instances.items():
            master = netlist.masters[name]
            cell = cells.get(master)
            if cell is None:
                self.unknown.add(master)
                continue
            for pin, net in pins.items():
                direction = cell.directions.get(base_pin(pin), "")
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"{net} has two drivers: {self.driver[net]} and {(name, pin)}")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("", port))
            elif direction == "output":
                self.loads[port].append(("", port))

    def master(self, inst):
        return self.netlist.masters[inst]

    def cell(self, inst):
        return self.cells.get(self.netlist.masters[inst])

    def is_register(self, inst):
        cell = self.cell(inst)
        return cell is not None and cell.sequential is not None

    def registers(self):
        return [i for i in self.netlist.instances if self.is_register(i)]

    def state_net(self, inst):
        cell = self.cell(inst)
        pins = self.netlist.instances[inst]
        for pin in cell.outputs:
            function = cell.functions.get(pin, cell.state_outputs.get(pin, ""))
            if function in ("IQ", "CLK * int_GATE") and pin in pins:
                return pins[pin]
        return None


def register_base(name):
    return name.split("$")[0]


def alias_registers(design, reference):
    """registers of design named as those of reference: by name, as a clone
    of a clock gate (name_tile_i_j), or by output net"""
    reference_names = set(reference.registers())
    by_net = {}
    for inst in reference_names:
        net = reference.state_net(inst)
        if net:
            by_net[net] = inst
    alias = {}
    for inst in design.registers():
        if inst in reference_names:
            alias[inst] = inst
            continue
        clone = re.match(r"^(.*)_tile_\d+_\d+$", inst)
        if clone and clone.group(1) in reference_names:
            alias[inst] = clone.group(1)
            continue
        net = design.state_net(inst)
        if net in by_net:
            alias[inst] = by_net[net]
    return alias


class Simulator:
    """bit-parallel evaluation of a netlist's combinational logic between cut
    points: register and latch outputs, macro and pad outputs, input ports,
    tie outputs"""

    def __init__(self, design, alias):
        self.design = design
        self.alias = alias
        self.codes = {}
        self.cut = {}
        self.constants = {}
        self.gates = []
        self.gate_of = {}
        netlist = design.netlist
        for inst, pins in netlist.instances.items():
            cell = design.cell(inst)
            if cell is None:
                continue
            name = alias.get(inst, inst)
            if cell.sequential:
                for pin in cell.outputs:
                    if pin not in pins:
                        continue
                    function = cell.functions.get(pin, "")
                    if function == "IQN":
                        self.cut[pins[pin]] = (("Q", name), True)
                    else:
                        self.cut[pins[pin]] = (("Q", name), False)
                continue
            if not cell.functions and cell.outputs:
                for pin, net in pins.items():
                    if cell.directions.get(base_pin(pin)) == "output":
                        self.cut[net] = (("B", inst, pin), False)
                continue
            for pin in cell.outputs:
                if pin not in pins:
                    continue
                function = cell.functions[pin]
                if function in ("0", "1"):
                    self.constants[pins[pin]] = function == "1"
                    continue
                order = cell.inputs
                key = (cell.name, pin)
                if key not in self.codes:
                    self.codes[key] = eval(f"lambda v: {function_code(function, order)}")
                inputs = [pins.get(p) for p in order]
                self.gate_of[pins[pin]] = len(self.gates)
                self.gates.append((inst, self.codes[key], inputs, pins[pin]))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.cut[port] = (("P", port), False)
        for net in ("1'b0", "1'b1"):
            self.constants[net] = net == "1'b1"
        self.order_gates()

    def order_gates(self):
        count = len(self.gates)
        waiting = [0] * count
        users = defaultdict(list)
        for index, (_, _, inputs, _) in enumerate(self.gates):
            for net in inputs:
                if net in self.gate_of:
                    waiting[index] += 1
                    users[self.gate_of[net]].append(index)
        ready = [i for i in range(count) if waiting[i] == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != count:
            raise ValueError(f"{count - len(order)} gates sit on combinational loops")
        self.rank = {index: position for position, index in enumerate(order)}

    def source_key(self, net):
        if net in self.constants:
            return ("C", self.constants[net])
        if net in self.cut:
            return self.cut[net]
        if net not in self.gate_of:
            return (("U", net), False)
        return None

    def cone(self, nets):
        """gates in the fan-in of nets, in evaluation order, and the cut
        points they read"""
        seen = set()
        gates = set()
        support = set()
        stack = [n for n in nets if n is not None]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            index = self.gate_of.get(net)
            if index is None:
                key = self.source_key(net)
                if key[0] != "C":
                    support.add(key[0])
                continue
            gates.add(index)
            stack.extend(n for n in self.gates[index][2] if n is not None)
        return sorted(gates, key=self.rank.__getitem__), support


    def forward(self, nets):
        """nets reached from nets through the combinational gates"""
        users = getattr(self, "users", None)
        if users is None:
            users = defaultdict(list)
            for index, (_, _, inputs, _) in enumerate(self.gates):
                for net in inputs:
                    users[net].append(index)
            self.users = users
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            stack.extend(self.gates[i][3] for i in users.get(net, ()))
        return seen


class Values:
    """vectors of the nets that the gates in order drive, every gate when
    order is None; overrides force a gate input (gate, position)"""

    def __init__(self, sim, sources, words, order=None, overrides=None):
        self.sim = sim
        self.sources = sources
        self.words = words
        self.values = {}
        self.zeros = np.zeros(words, dtype=np.uint64)
        self.ones = ~self.zeros
        if order is None:
            order = sorted(range(len(sim.gates)), key=sim.rank.__getitem__)
        for index in order:
            _, code, inputs, output = sim.gates[index]
            operands = [self(n) for n in inputs]
            if overrides:
                for position in range(len(inputs)):
                    if (index, position) in overrides:
                        operands[position] = overrides[(index, position)]
            self.values[output] = code(operands)

    def __call__(self, net):
        found = self.values.get(net)
        if found is not None:
            return found
        sim = self.sim
        if net is None:
            return self.zeros
        if net in sim.constants:
            found = self.ones if sim.constants[net] else self.zeros
        elif net in sim.gate_of:
            raise KeyError(f"{net} lies outside the evaluated gates")
        else:
            key, inverted = sim.source_key(net)
            found = ~self.sources[key] if inverted else self.sources[key]
        self.values[net] = found
        return found


class RandomSources(dict):
    """one random vector a cut point, the same in every netlist"""

    def __init__(self, words, seed):
        super().__init__()
        self.words = words
        self.seed = seed

    def __missing__(self, key):
        generator = np.random.default_rng([self.seed, zlib.crc32(repr(key).encode())])
        value = generator.integers(0, 1 << 64, size=self.words, dtype=np.uint64, endpoint=False)
        self[key] = value
        return value


def exhaustive_sources(keys, low_bits, chunk):
    """truth-table vectors: the first low_bits keys vary within a chunk of
    2**low_bits patterns, the others are set by the chunk number"""
    words = max(1, (1 << low_bits) // 64)
    patterns = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0,
                0xFF00FF00FF00FF00, 0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]
    index = np.arange(words, dtype=np.uint64)
    sources = {}
    for position, key in enumerate(keys):
        if position < min(6, low_bits):
            sources[key] = np.full(words, np.uint64(patterns[position]), dtype=np.uint64)
        elif position < low_bits:
            bit = (index >> np.uint64(position - 6)) & np.uint64(1)
            sources[key] = np.where(bit == 1, ONES, ZERO).astype(np.uint64)
        else:
            sources[key] = np.full(words, ONES if (chunk >> (position - low_bits)) & 1 else ZERO, dtype=np.uint64)
    return sources, words


def exhaustive_equal(sim_a, nets_a, sim_b, nets_b, limit, chunk_bits=20):
    """every input pattern of the joint support: True, False, or None when
    the support is over the limit; and the support size"""
    order_a, support_a = sim_a.cone(nets_a)
    order_b, support_b = sim_b.cone(nets_b)
    keys = sorted(support_a | support_b, key=repr)
    if len(keys) > limit:
        return None, len(keys)
    low = min(len(keys), chunk_bits)
    for chunk in range(1 << (len(keys) - low)):
        sources, words = exhaustive_sources(keys, low, chunk)
        values_a = Values(sim_a, sources, words, order_a)
        values_b = Values(sim_b, sources, words, order_b)
        for net_a, net_b in zip(nets_a, nets_b):
            if not np.array_equal(values_a(net_a), values_b(net_b)):
                return False, len(keys)
    return True, len(keys)


# compare points: register and latch data pins, macro and pad inputs, output
# ports; the base netlist may hold several clones of one clock gate
def compare_points(design, alias, reference_pins=None):
    points = defaultdict(list)
    netlist = design.netlist
    for inst, pins in netlist.instances.items():
        cell = design.cell(inst)
        if cell is None:
            continue
        if cell.sequential:
            name = alias.get(inst, inst)
            for pin in cell.data_pins():
                if reference_pins is not None and name in reference_pins and pin not in reference_pins[name]:
                    continue
                if pin in pins:
                    points[("D", name, pin)].append(pins[pin])
        elif not cell.functions and cell.outputs:
            for pin, net in pins.items():
                if cell.directions.get(base_pin(pin)) == "input":
                    points[("I", inst, pin)].append(net)
        elif cell.name.startswith("sg13g2_IOPad"):
            for pin, net in pins.items():
                if cell.directions.get(base_pin(pin)) == "input" and pin != "pad":
                    points[("I", inst, pin)].append(net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("O", port)].append(port)
    return points


def register_pins(design):
    return {inst: set(design.cell(inst).data_pins()) for inst in design.registers()}


def describe(key):
    if key[0] == "D":
        return f"{key[1]} {key[2]}"
    if key[0] == "I":
        return f"{key[1]} {key[2]}"
    return f"port {key[1]}"


class Pair:
    """a netlist against the reference netlist, with matched registers"""

    def __init__(self, netlist, reference, cells):
        self.design = Design(netlist, cells)
        self.reference = reference
        self.alias = alias_registers(self.design, reference.design)
        self.sim = Simulator(self.design, self.alias)
        self.reference_sim = Simulator(reference.design, {})
        self.points = compare_points(self.design, self.alias, register_pins(reference.design))
        self.reference_points = compare_points(reference.design, {})
        common = set(self.points) & set(self.reference_points)
        self.common = sorted(common, key=repr)
        self.only_base = sorted(set(self.points) - common, key=repr)
        self.only_reference = sorted(set(self.reference_points) - common, key=repr)

    def random_differ(self, words, passes, seed):
        differ = set()
        first = None
        for number in range(passes):
            sources = RandomSources(words, seed + number)
            values = Values(self.sim, sources, words)
            reference = Values(self.reference_sim, sources, words)
            for key in self.common:
                if key in differ:
                    continue
                expected = reference(self.reference_points[key][0])
                if any(not np.array_equal(values(net), expected) for net in self.points[key]):
                    differ.add(key)
            if number == 0:
                first = (values, reference)
        return sorted(differ, key=repr), first

    def suspects(self):
        """compare points whose inputs differ between the netlists: a
        difference there can hide from random patterns"""
        found = []
        for key in self.common:
            _, support = self.sim.cone(self.points[key])
            _, reference_support = self.reference_sim.cone(self.reference_points[key])
            if support != reference_support:
                found.append(key)
        return found

    def exhaustive(self, key, limit):
        nets = self.points[key]
        reference = self.reference_points[key] * len(nets)
        return exhaustive_equal(self.sim, nets, self.reference_sim, reference, limit)

    def scan_only(self, key):
        """an output that only the chains drive in the base netlist and that
        the reference ties off"""
        _, reference_support = self.reference_sim.cone(self.reference_points[key])
        if reference_support:
            return False
        for net in self.points[key]:
            _, support = self.sim.cone([net])
            if len(support) != 1 or next(iter(support))[0] != "Q":
                return False
        return True


class Reference:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.design = Design(netlist, cells)


# layout
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    components = {}
    layers = {}
    units = 1000
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    components[unescape(match[1])] = (match[2], int(match[3]) / units, int(match[4]) / units)
            else:
                name = unescape(text.split()[1])
                routing = text.split("+ ROUTED", 1)
                found = set()
                if len(routing) == 2:
                    found = set(re.findall(r"\b(TopMetal\d|Metal\d|TopVia\d|Via\d)", routing[1]))
                layers[name] = found
    return components, layers


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match[1]
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match[1]), float(match[2]))
    return sizes


class Layout:
    def __init__(self, def_path, lef_paths):
        self.components, self.layers = read_def(def_path)
        self.sizes = read_lef_sizes(lef_paths)

    def origin(self, inst):
        _, x, y = self.components[inst]
        return x, y

    def centre(self, inst):
        master, x, y = self.components[inst]
        width, height = self.sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    def upper(self, net):
        """the net has wiring on Metal5 or a Via4 up to it"""
        return bool(self.layers.get(net, set()) & {"Metal5", "Via4", "TopMetal1", "TopMetal2", "TopVia1", "TopVia2"})

    def layer_text(self, net):
        found = self.layers.get(net)
        if found is None:
            return "new net"
        metals = sorted(layer for layer in found if "Metal" in layer)
        return ", ".join(metals) if metals else "no wiring"


def distance(a, b):
    return ((a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2) ** 0.5


# spare clusters of the base database
def spare_clusters(design, layout):
    clusters = defaultdict(dict)
    for inst in design.netlist.instances:
        match = re.match(r"^spare_(\d+)_([a-z]+\d*)$", inst)
        if match and not match[2].startswith("tie"):
            clusters[int(match[1])][match[2]] = inst
    for number, members in clusters.items():
        for role, inst in members.items():
            pins = design.netlist.instances[inst]
            cell = design.cell(inst)
            for pin in cell.inputs:
                if role == "flop" and pin not in ("D", "RESET_B"):
                    continue
                if not re.match(rf"^spare_{number}_(low\d+|high)$", pins.get(pin, "")):
                    fail(f"{inst} {pin} is on {pins.get(pin)}, not on a tie of its cluster: the spare is in use")
            if role != "flop":
                for pin in cell.outputs:
                    if pin in pins and design.loads.get(pins[pin]):
                        fail(f"{inst} {pin} drives {pins[pin]}: the spare is in use")
    return clusters


# clock paths back through buffers and inverters to the first gate or port
def clock_trace(design, net):
    path = [net]
    inversions = 0
    while True:
        driver = design.driver.get(net)
        if driver is None:
            return path, ("undriven", net), inversions
        inst, pin = driver
        if inst == "":
            return path, ("port", pin), inversions
        cell = design.cell(inst)
        function = cell.functions.get(pin, "")
        inputs = cell.inputs
        if len(inputs) == 1 and function in (inputs[0], f"!({inputs[0]})", f"!{inputs[0]}"):
            inversions += function != inputs[0]
            net = design.netlist.instances[inst][inputs[0]]
            path.append(net)
            continue
        return path, (inst, pin, design.master(inst)), inversions


def buffered(design, inst):
    """the input of a cell whose output equals its one input, else None"""
    cell = design.cell(inst)
    inputs = cell.inputs
    outputs = [pin for pin in cell.functions if cell.functions[pin] == (inputs[0] if len(inputs) == 1 else None)]
    return inputs[0] if len(inputs) == 1 and outputs else None


# the count's reset net, or, where it already has max_fanout loads, the copy
# of the same reset through buffers nearest the spare flop with a free
# place: the flop's reset is then the count's, one buffer level apart
def reset_copy(design, layout, net, place, max_fanout, report):
    if len(design.loads.get(net, [])) < max_fanout:
        return net
    root = net
    while True:
        driver = design.driver.get(root)
        if driver is None or driver[0] == "":
            break
        source = buffered(design, driver[0])
        if source is None:
            break
        root = design.netlist.instances[driver[0]][source]
    copies = []
    queue = [root]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        copies.append(current)
        for inst, pin in design.loads.get(current, []):
            if inst and buffered(design, inst) == pin:
                cell = design.cell(inst)
                for out, function in cell.functions.items():
                    if function == pin:
                        queue.append(design.netlist.instances[inst][out])
    free = []
    for copy in copies:
        driver = design.driver.get(copy)
        if len(design.loads.get(copy, [])) >= max_fanout or driver is None or driver[0] not in layout.components:
            continue
        free.append((distance(layout.centre(driver[0]), place), copy))
    if not free:
        fail(f"no copy of reset net {net} with fewer than {max_fanout} loads")
    chosen = min(free)[1]
    report(f"  reset: {net} has {len(design.loads[net])} loads, so the flop takes {chosen}, "
           f"{len(design.loads.get(chosen, []))} loads, driven {min(free)[0]:.1f} um away, "
           f"of the {len(copies)} nets of the reset tree from {root}")
    return chosen


# search for an implementation in spare gates over existing nets: target on
# the care set, from a pool of nets given by their vectors
class Search:
    def __init__(self, names, matrix, limit=4000):
        self.names = names
        self.matrix = matrix
        self.limit = limit
        self.memory = {}

    def leaves(self, target, care):
        mismatch = ((self.matrix ^ target) & care).any(axis=1)
        return [("net", int(i)) for i in np.flatnonzero(~mismatch)]

    def solve(self, target, care, cost):
        key = (target.tobytes(), care.tobytes(), cost)
        if key in self.memory:
            return self.memory[key]
        if not care.any():
            self.memory[key] = []
            return []
        if cost == 0:
            found = self.leaves(target, care)
            self.memory[key] = found
            return found
        found = []
        pool = self.matrix

        def extend(items):
            found.extend(items)
            return len(found) >= self.limit

        if extend(("inv", s) for s in self.solve(~target, care, cost - 1)):
            return self.keep(key, found)
        # two-input gates, one input from the pool
        forms = [
            ("nand", lambda a: ((~a) & care & ~target), lambda a: (~target, care & a), 0),
            ("nor", lambda a: (a & care & target), lambda a: (~target, care & ~a), 0),
            ("xor", None, lambda a: (target ^ a, care), 0),
            ("and", lambda a: ((~a) & care & target), lambda a: (target, care & a), 0),
            ("andn", lambda a: (a & care & target), lambda a: (target, care & ~a), 0),
            ("andn", lambda a: ((~a) & care & target), lambda a: (~target, care & a), 1),
        ]
        for kind, bad, need, position in forms:
            feasible = range(len(pool)) if bad is None else np.flatnonzero(~bad(pool).any(axis=1))
            for a in feasible:
                value, need_care = need(pool[a])
                for sub in self.solve(value, need_care, cost - 1):
                    children = [("net", int(a)), sub] if position == 0 else [sub, ("net", int(a))]
                    found.append((kind, *children))
                if len(found) >= self.limit:
                    return self.keep(key, found)
        # three-input gates, two inputs from the pool: x, and y by row
        for x in range(len(pool)):
            px = pool[x]
            arrangements = [
                ((pool & (care & px & target)),
                 lambda y: (~target, care & ~(px & pool[y])),
                 lambda y, sub: ("aoi", ("net", x), ("net", y), sub)),
                ((pool & (care & target)) | ((~pool) & (care & ~px & ~target)),
                 lambda y: (~target, care & ~pool[y] & px),
                 lambda y, sub: ("aoi", ("net", x), sub, ("net", y))),
                ((~px & care) & (pool ^ target),
                 lambda y: (target, care & px),
                 lambda y, sub: ("mux", ("net", x), ("net", y), sub)),
                ((px & care) & (pool ^ target),
                 lambda y: (target, care & ~px),
                 lambda y, sub: ("mux", ("net", x), sub, ("net", y))),
                ((~(pool ^ px)) & care & (px ^ target),
                 lambda y: (~(target ^ pool[y]), care & (px ^ pool[y])),
                 lambda y, sub: ("mux", sub, ("net", x), ("net", y))),
            ]
            for bad_rows, need, build in arrangements:
                for y in np.flatnonzero(~bad_rows.any(axis=1)):
                    y = int(y)
                    if y == x:
                        continue
                    value, need_care = need(y)
                    found.extend(build(y, sub) for sub in self.solve(value, need_care, cost - 1))
                    if len(found) >= self.limit:
                        return self.keep(key, found)
        return self.keep(key, found)

    def keep(self, key, found):
        self.memory[key] = found
        return found


def tree_gates(tree):
    if tree[0] == "net":
        return 0
    return 1 + sum(tree_gates(child) for child in tree[1:])


def tree_nets(tree):
    if tree[0] == "net":
        return [tree[1]]
    return [n for child in tree[1:] for n in tree_nets(child)]


def holds(tree, leaf):
    """the bit's enable mux drives D: a mux whose select is an existing net
    and whose A0 is the bit's output, alone or behind one AND with an
    existing net"""
    if tree[0] == "mux":
        return tree[1][0] == "net" and tree[2] == leaf
    if tree[0] == "and":
        return any(a[0] == "net" and holds(b, leaf) for a, b in (tree[1:], tree[2:0:-1]))
    if tree[0] == "andn":
        return tree[1][0] == "net" and holds(tree[2], leaf)
    return False


def degenerate(tree):
    """a gate that reads one net on two pins"""
    if tree[0] == "net":
        return False
    leaves = [child for child in tree[1:] if child[0] == "net"]
    return len(set(leaves)) != len(leaves) or any(degenerate(child) for child in tree[1:])


def tree_text(tree, names):
    if tree[0] == "net":
        return names[tree[1]]
    return f"{tree[0]}({', '.join(tree_text(child, names) for child in tree[1:])})"


# operations on a netlist, as written to patch.tsv
COLUMNS = ["op", "instance", "pin", "net", "master", "cluster", "x", "y"]


def apply_operations(netlist, operations):
    result = netlist.copy()
    for op in operations:
        kind, inst, pin, net = op["op"], op["instance"], op.get("pin", "-"), op.get("net", "-")
        if inst not in result.instances:
            raise ValueError(f"{kind}: no instance {inst}")
        pins = result.instances[inst]
        if kind == "use":
            if result.masters[inst] != op["master"]:
                raise ValueError(f"use: {inst} is {result.masters[inst]}, not {op['master']}")
        elif kind == "disconnect":
            if pins.get(pin) != net:
                raise ValueError(f"disconnect: {inst} {pin} is on {pins.get(pin)}, not {net}")
            del pins[pin]
        elif kind == "connect":
            if pin in pins:
                raise ValueError(f"connect: {inst} {pin} is already on {pins[pin]}")
            pins[pin] = net
        elif kind == "rename_net":
            old = pins.get(pin)
            if old is None:
                raise ValueError(f"rename_net: {inst} {pin} is open")
            for other in result.instances.values():
                for other_pin, other_net in other.items():
                    if other_net == net:
                        raise ValueError(f"rename_net: {net} exists")
            for other in result.instances.values():
                for other_pin, other_net in list(other.items()):
                    if other_net == old:
                        other[other_pin] = net
        else:
            raise ValueError(f"unknown operation {kind}")
    return result


def read_operations(path):
    operations = []
    for line in open(path):
        if not line.strip() or line.startswith("op\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        operations.append(dict(zip(COLUMNS, fields)))
    return operations


def write_operations(path, operations):
    with open(path, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for op in operations:
            handle.write("\t".join(str(op.get(c, "-")) for c in COLUMNS) + "\n")


def touched_nets(operations):
    return {op["net"] for op in operations if op["op"] in ("disconnect", "connect", "rename_net")}


class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        self.lines.append(text)
        print(text)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def compare_stage(pair, args, report, title):
    """random patterns on every compare point, then an exhaustive check of
    those that differ and of those that a new function reaches"""
    differ, (values, reference) = pair.random_differ(args.words, args.passes, args.seed)
    scan = [k for k in differ if pair.scan_only(k)]
    differ = [k for k in differ if k not in scan]
    suspects = [k for k in pair.suspects() if k not in scan]
    report(f"{title}: {len(pair.common)} compare points in both netlists, "
           f"{args.passes} x {args.words * 64} random patterns (seed {args.seed})")
    for key in scan:
        report(f"  not compared, driven by the chains only: {describe(key)}")
    report(f"  {len(differ)} differ on random patterns, {len(suspects)} read other inputs than in the reference;"
           " these are checked exhaustively:")
    checked = sorted(set(differ) | set(suspects) - set(scan), key=repr)
    result = {}
    for key in checked:
        equal, size = pair.exhaustive(key, args.exhaustive_limit)
        result[key] = (equal, size)
        if equal is None:
            verdict = "differs on random patterns" if key in differ else "equal on random patterns only"
            report(f"    {describe(key)}: {size} inputs, over the exhaustive limit of {args.exhaustive_limit}, {verdict}")
        else:
            report(f"    {describe(key)}: {'equal' if equal else 'differs'}, exhaustive over {size} inputs")
    differ = [k for k in checked if result[k][0] is False or (result[k][0] is None and k in differ)]
    unresolved = [k for k in checked if result[k][0] is None and k not in differ]
    return differ, unresolved, values


def check_netlist(pair, args, report, title, touched=()):
    """every compare point equal; those that a touched net reaches are
    checked exhaustively"""
    differ, unresolved, _ = compare_stage(pair, args, report, title)
    reached = sorted(set(points_reached(pair, touched)) - set(differ) - set(unresolved), key=repr)
    if reached:
        report(f"  {len(reached)} compare points read a changed net, checked exhaustively:")
    for key in reached:
        equal, size = pair.exhaustive(key, args.exhaustive_limit)
        if equal is None:
            unresolved.append(key)
            report(f"    {describe(key)}: {size} inputs, over the exhaustive limit, equal on random patterns only")
        else:
            report(f"    {describe(key)}: {'equal' if equal else 'differs'}, exhaustive over {size} inputs")
            if not equal:
                differ.append(key)
    missing = [k for k in pair.only_reference]
    extra = [k for k in pair.only_base if not re.match(r"^(spare_\d+_flop|scan_lockup_\d+)$", k[1])]
    report("  differ: " + (", ".join(describe(k) for k in differ) or "none"))
    if missing:
        report("  only in the reference: " + ", ".join(describe(k) for k in missing))
    if extra:
        report("  only in the netlist: " + ", ".join(describe(k) for k in extra))
    return not differ and not missing and not extra


def points_reached(pair, nets):
    reached = pair.sim.forward(nets)
    return [key for key in pair.common if any(n in reached for n in pair.points[key])]


class Patch:
    """the gates of the patch, then the spares that take them, then the
    operations"""

    def __init__(self, design, layout, clusters):
        self.design = design
        self.layout = layout
        self.clusters = clusters
        self.gates = []
        self.nets = 0
        self.fixed = {}
        self.removed = defaultdict(set)

    def new_net(self):
        self.nets += 1
        return f"{NEW_NET_PREFIX}{self.nets}"

    def add_tree(self, tree, leaf_nets, output, purpose):
        """gate records for tree, from its output down; returns the net that
        carries its value"""
        if tree[0] == "net":
            return leaf_nets[tree[1]]
        kind = tree[0]
        _, pins, out_pin = GATES[kind]
        record = {"kind": kind, "purpose": purpose, "out_pin": out_pin, "output": output, "inputs": []}
        self.gates.append(record)
        for pin, child in zip(pins, tree[1:]):
            net = self.add_tree(child, leaf_nets, self.new_net() if child[0] != "net" else None, purpose)
            record["inputs"].append((pin, net))
        return output

    def pins_of(self, net, spares):
        """places of a net's pins once the gates sit on spares"""
        design = self.design
        places = []
        driver = design.driver.get(net, ("", ""))[0]
        for inst in [driver] + [i for i, p in design.loads.get(net, []) if (i, p) not in self.removed[net]]:
            if inst in self.fixed:
                places.append(self.fixed[inst])
            elif inst in self.layout.components:
                places.append(self.layout.centre(inst))
        for record, inst in zip(self.gates, spares):
            place = self.layout.centre(inst)
            if record["output"] == net or any(n == net for _, n in record["inputs"]):
                places.append(place)
        for inst, pins in self.extra_pins.get(net, {}).items():
            places.append(self.layout.centre(inst))
        return places

    def assign(self, candidates_per_gate=6):
        """spares for the gates: among the nearest free spares of each
        type, the choice with the least total half perimeter of the nets
        they join"""
        nets = set()
        for record in self.gates:
            nets.add(record["output"])
            nets.update(n for _, n in record["inputs"])
        options = []
        for record in self.gates:
            spare_type = GATES[record["kind"]][0]
            known = []
            for net in [record["output"]] + [n for _, n in record["inputs"]]:
                driver = self.design.driver.get(net, ("", ""))[0]
                for inst in [driver] + [i for i, _ in self.design.loads.get(net, [])] + list(self.extra_pins.get(net, {})):
                    if inst in self.layout.components and not inst.startswith("spare_"):
                        known.append(self.layout.centre(inst))
                    elif inst in self.fixed:
                        known.append(self.fixed[inst])
            known = known or list(self.fixed.values())
            anchor = (sum(p[0] for p in known) / len(known), sum(p[1] for p in known) / len(known))
            free = []
            for number, members in self.clusters.items():
                for role in SPARE_NAMES[spare_type]:
                    if role in members:
                        free.append((distance(self.layout.centre(members[role]), anchor), number, role, members[role]))
            options.append(sorted(free)[:candidates_per_gate])

        def span(places):
            if not places:
                return 0.0
            xs = [p[0] for p in places]
            ys = [p[1] for p in places]
            return max(xs) - min(xs) + max(ys) - min(ys)

        best = None
        for combination in itertools.product(*options):
            spares = [c[3] for c in combination]
            if len(set(spares)) != len(spares):
                continue
            cost = sum(span(self.pins_of(net, spares)) for net in nets)
            key = (round(cost, 3), spares)
            if best is None or key < best[0]:
                best = (key, combination)
        if best is None:
            fail("no free spares for the patch")
        self.assignment = best[1]
        return best[0][0]

    def operations(self, flop_ops):
        """use lines first, the renamed count net next, then the gates"""
        instances = self.design.netlist.instances
        uses = []
        moves = []
        self.used = {}

        def move(inst, pin, net):
            old = instances[inst].get(pin)
            if old is not None:
                moves.append({"op": "disconnect", "instance": inst, "pin": pin, "net": old})
            moves.append({"op": "connect", "instance": inst, "pin": pin, "net": net})

        def use(inst, cluster, role, text):
            x, y = self.layout.origin(inst)
            self.used[inst] = (cluster, role, text)
            uses.append({"op": "use", "instance": inst, "master": self.design.master(inst),
                         "cluster": cluster, "x": f"{x:.3f}", "y": f"{y:.3f}"})

        for inst, cluster, role, text in self.fixed_uses:
            use(inst, cluster, role, text)
        for record, (_, cluster, role, inst) in zip(self.gates, self.assignment):
            use(inst, cluster, role, f"{KIND_TEXT.get(record['kind'], record['kind'])} for {record['purpose']}: "
                + ", ".join(f"{p} {n}" for p, n in record["inputs"]) + f", {record['out_pin']} {record['output']}")
            for pin, net in record["inputs"]:
                move(inst, pin, net)
            moves.append({"op": "connect", "instance": inst, "pin": record["out_pin"], "net": record["output"]})
        for inst, pin, net in flop_ops:
            move(inst, pin, net)
        return uses, moves


def choose_net(pair, signatures, layout, net, anchor, max_fanout, added, limit):
    """the net to load for net: an equal net with no Metal5 wiring and room
    for another load where one exists, else the nearest"""
    design = pair.design
    candidates = [net]
    for other in signatures.get(hash(signatures.values_of(net).tobytes()), []):
        if other != net and other not in pair.sim.constants:
            equal, _ = exhaustive_equal(pair.sim, [other], pair.sim, [net], limit)
            if equal:
                candidates.append(other)

    def rank(candidate):
        loads = len(design.loads.get(candidate, [])) + added[candidate] + 1
        driver = design.driver.get(candidate, ("", ""))[0]
        place = layout.centre(driver) if driver in layout.components else anchor
        return (layout.upper(candidate), loads > max_fanout, round(distance(place, anchor), 1), candidate)

    return min(candidates, key=rank), rank


class Signatures(dict):
    """base nets by the hash of their random vector"""

    def __init__(self, sim, words, seed):
        super().__init__()
        self.values = Values(sim, RandomSources(words, seed), words)
        for net, vector in self.values.values.items():
            self.setdefault(hash(vector.tobytes()), []).append(net)

    def values_of(self, net):
        return self.values(net)


def compute(args):
    report = Report()
    cells, max_fanout = load_library(args.liberty)
    base = read_verilog(args.base)
    reference = Reference(read_verilog(args.new), cells)
    layout = Layout(args.base_def, args.lef)
    report(f"base {args.base}")
    report(f"reference {args.new}")
    report("")

    # registers that differ
    pair = Pair(base, reference, cells)
    differ, unresolved, _ = compare_stage(pair, args, report, "release 2.3 against revision 2.2")
    changed = sorted({register_base(k[1]) if k[0] == "D" else describe(k) for k in differ})
    new_registers = sorted({register_base(k[1]) for k in pair.only_reference if k[0] == "D"})
    base_only = sorted({k[1] for k in pair.only_base if k[0] == "D"})
    strange = [k for k in pair.only_reference if k[0] != "D"]
    strange += [k for k in pair.only_base if k[0] != "D" or not re.match(r"^(spare_\d+_flop|scan_lockup_\d+)$", k[1])]
    report("  registers that differ: " + ", ".join(changed))
    report("  only in revision 2.2: " + ", ".join(new_registers))
    report(f"  only in release 2.3: {len(base_only)} spare flops and scan lockup latches")
    if set(changed) != EXPECTED_CHANGED or set(new_registers) != EXPECTED_NEW or strange or unresolved:
        report("stop: the differences are not those of the plan")
        for key in strange + unresolved:
            report(f"  {describe(key)}")
        report.write(f"{args.out}/compare.txt")
        sys.exit(1)
    report("  as planned")
    design = pair.design
    instances = design.netlist.instances

    # metal revision: each bit's loads on the tie that revision 2.2 uses
    report("")
    report("revision field")
    id_operations = []
    for bit in range(8):
        used = {}
        for name, side in (("2.3", design), ("2.4", reference.design)):
            levels = [level for level in ("high", "low") if side.loads.get(f"{REVISION_PREFIX}[{bit}].tie_{level}")]
            if len(levels) != 1:
                fail(f"revision bit {bit} of {name} loads {levels or 'no'} ties")
            used[name] = levels[0]
        report(f"  bit {bit}: tie-{used['2.3']} in 2.3, tie-{used['2.4']} in 2.4")
        if used["2.3"] == used["2.4"]:
            continue
        old = f"{REVISION_PREFIX}[{bit}].tie_{used['2.3']}"
        new = f"{REVISION_PREFIX}[{bit}].tie_{used['2.4']}"
        for inst, pin in sorted(design.loads[old]):
            id_operations.append({"op": "disconnect", "instance": inst, "pin": pin, "net": old})
            id_operations.append({"op": "connect", "instance": inst, "pin": pin, "net": new})
            report(f"    {inst} {pin}: {old} to {new}")

    # the spare flop nearest the register file
    clusters = spare_clusters(design, layout)
    csr = [i for i in design.registers() if i.startswith(CSR_PREFIX) and i in layout.components]
    centre = (sum(layout.centre(i)[0] for i in csr) / len(csr), sum(layout.centre(i)[1] for i in csr) / len(csr))
    position = {n: layout.centre(m["flop"]) for n, m in clusters.items()}
    nearest = sorted(clusters, key=lambda n: (distance(position[n], centre), n))
    flop_cluster = nearest[0]
    flop = clusters[flop_cluster]["flop"]
    report("")
    report(f"count bit 2: {flop} at {position[flop_cluster][0]:.1f} {position[flop_cluster][1]:.1f}, "
           f"{distance(position[flop_cluster], centre):.1f} um from the centre of the {len(csr)} "
           f"csr registers at {centre[0]:.1f} {centre[1]:.1f}; next clusters "
           + ", ".join(f"{n} ({distance(position[n], centre):.1f} um)" for n in nearest[1:3]))

    # its clock against the count's
    count_inst = {register_base(i): i for i in design.registers()}
    reference_inst = {register_base(i): i for i in reference.design.registers()}
    count0 = count_inst[COUNT_BITS[0]]
    report("  clock, back through buffers to the first gate or port:")
    traces = {}
    for inst in (flop, count0, count_inst[COUNT_BITS[1]]):
        path, end, inversions = clock_trace(design, instances[inst]["CLK"])
        traces[inst] = (end, inversions % 2)
        report(f"    {inst} CLK: {' <- '.join(path)} <- {' '.join(end[:2])}, {len(path) - 1} buffers, {inversions} inversions")
    for name in (COUNT_BITS[0], NEW_COUNT):
        path, end, _ = clock_trace(reference.design, reference.netlist.instances[reference_inst[name]]["CLK"])
        traces[name] = (end, 0)
        report(f"    revision 2.2 {name}: {' <- '.join(path)} <- {' '.join(end[:2])}")
    if traces[flop] != traces[count0] or traces[COUNT_BITS[0]] != traces[NEW_COUNT]:
        report("stop: the spare flop is not clocked with the count")
        report.write(f"{args.out}/compare.txt")
        sys.exit(1)
    report("  the spare flop and the count share their clock source with no gate on either path, in every mode")

    # the base with the revision field moved and the flop named and reset
    planned = defaultdict(int)
    flop_place = layout.centre(flop)
    count_reset = reset_copy(design, layout, instances[count0]["RESET_B"], flop_place, max_fanout, report)
    planned[count_reset] += 1
    staged = apply_operations(base, id_operations + [
        {"op": "rename_net", "instance": flop, "pin": "Q", "net": NEW_COUNT},
        {"op": "disconnect", "instance": flop, "pin": "RESET_B", "net": instances[flop]["RESET_B"]},
        {"op": "connect", "instance": flop, "pin": "RESET_B", "net": count_reset}])
    staged_pair = Pair(staged, reference, cells)
    staged_design = staged_pair.design
    signatures = Signatures(staged_pair.sim, 64, args.seed)

    # every input pattern of the count and div cones
    target_nets = {n: reference.netlist.instances[reference_inst[n]]["D"] for n in [DIV] + COUNT_BITS + [NEW_COUNT]}
    base_d = {n: staged.instances[count_inst[n]]["D"] for n in [DIV] + COUNT_BITS}
    order_b, support_b = staged_pair.reference_sim.cone(list(target_nets.values()))
    order_a, support_a = staged_pair.sim.cone(list(base_d.values()) + [NEW_COUNT])
    keys = sorted(support_a | support_b, key=repr)
    if len(keys) > args.search_limit:
        fail(f"the count and div cones read {len(keys)} inputs, over the search limit of {args.search_limit}")
    sources, words = exhaustive_sources(keys, len(keys), 0)
    values_b = Values(staged_pair.reference_sim, sources, words, order_b)
    values_a = Values(staged_pair.sim, sources, words, order_a)
    for gate in order_a:
        for net in staged_pair.sim.gates[gate][2]:
            values_a(net)
    values_a(NEW_COUNT)
    pool = sorted(n for n in values_a.values if n is not None and n not in staged_pair.sim.constants)
    report("")
    report(f"search: every one of the 2^{len(keys)} patterns of " + ", ".join(register_base(k[1]) for k in keys))
    report(f"  pool: the {len(pool)} nets of the 2.3 cones of div and the count")

    def pool_search(excluded):
        by_function = {}
        for net in pool:
            if net not in excluded:
                by_function.setdefault(values_a(net).tobytes(), net)
        names = list(by_function.values())
        return names, Search(names, np.array([values_a(n) for n in names]))

    choice_memory = {}

    def leaf_choice(tree, names, anchor):
        chosen = {}
        score = [0, 0, 0.0]
        for index in sorted(set(tree_nets(tree))):
            memory_key = (names[index], anchor, tuple(sorted(planned.items())))
            if memory_key not in choice_memory:
                net, rank = choose_net(staged_pair, signatures, layout, names[index], anchor, max_fanout,
                                       planned, args.exhaustive_limit)
                choice_memory[memory_key] = (net, rank(net))
            net, (upper, over, far, _) = choice_memory[memory_key]
            chosen[index] = net
            score[0] += upper
            score[1] += over
            score[2] += far
        return tuple(score), chosen

    def plan_loads(tree, chosen):
        for index in tree_nets(tree):
            planned[chosen[index]] += 1

    # div: the smallest change at one input pin of its cone, from nets
    # outside that pin's fan-out
    full = np.full(words, ONES, dtype=np.uint64)
    goals = [values_b(target_nets[n]) for n in [DIV] + COUNT_BITS]
    outputs = [base_d[n] for n in [DIV] + COUNT_BITS]
    div_order, _ = staged_pair.sim.cone([base_d[DIV]])
    rectifiable = []
    for gate in div_order:
        inst, _, inputs, output = staged_pair.sim.gates[gate]
        pins = staged_design.cell(inst).inputs
        for position, net in enumerate(inputs):
            if net is None:
                continue
            ok = []
            for level in (values_a.zeros, values_a.ones):
                forced = Values(staged_pair.sim, sources, words, order_a, {(gate, position): level})
                match = full.copy()
                for net_out, goal in zip(outputs, goals):
                    match &= ~(forced(net_out) ^ goal)
                ok.append(match)
            if not (~ok[0] & ~ok[1]).any():
                rectifiable.append((inst, pins[position], net, ok[1], ok[0] ^ ok[1], output))
    searches = {}
    candidates = []
    for best in range(args.max_gates + 1):
        for inst, pin, net, need, care, output in rectifiable:
            if output not in searches:
                searches[output] = pool_search(staged_pair.sim.forward([output]))
            names, search = searches[output]
            solutions = search.solve(need, care, best)
            if solutions:
                candidates.append((inst, pin, net, output, names, solutions))
        if candidates:
            break
    if not candidates:
        fail(f"no input pin of the div cone can be rectified in {args.max_gates} spare gates")
    report(f"  {DIV}: {len(rectifiable)} input pins of its cone can be rectified alone, "
           f"{len(candidates)} of them in {best} gates: " + ", ".join(f"{c[0]} {c[1]} ({c[2]})" for c in candidates))
    choices = []
    for inst, pin, net, output, names, solutions in candidates:
        anchor = layout.centre(inst)
        for tree in solutions:
            if degenerate(tree):
                continue
            score, _ = leaf_choice(tree, names, anchor)
            choices.append((score, inst, pin, tree_text(tree, names), net, output, names, tree))
    def placed(count, div):
        """the gates of the count and div forms on spares, for the least
        total half perimeter of the nets they join"""
        trial = Patch(design, layout, clusters)
        trial.fixed = {flop: flop_place}
        trial.extra_pins = {NEW_COUNT: {flop: "Q"}}
        for inst, _ in design.loads.get(instances[flop]["Q"], []):
            trial.extra_pins[NEW_COUNT][inst] = "load"
        outputs = {}
        for name, form in (("count", count), ("div", div)):
            if form is None:
                continue
            tree, leaves, inst, pin, net = form
            output = trial.add_tree(tree, leaves, trial.new_net() if tree[0] != "net" else None, f"{inst} {pin}")
            trial.extra_pins.setdefault(output, {})[inst] = pin
            if net is not None:
                trial.removed[net].add((inst, pin))
            outputs[name] = output
        total = trial.assign() if trial.gates else 0.0
        return total, trial, outputs

    choices.sort(key=lambda c: (c[0][:2], c[0][2], c[1:4]))
    ranked = []
    for score, inst, pin, text, net, output, names, tree in choices[:args.forms]:
        _, leaves = leaf_choice(tree, names, layout.centre(inst))
        total, _, _ = placed(None, (tree, leaves, inst, pin, net))
        ranked.append((score[:2], round(total, 1), inst, pin, text, net, output, names, tree, leaves))
    ranked.sort(key=lambda r: r[:5])
    _, _, div_inst, div_pin, _, div_net, div_output, div_names, div_tree, div_leaves = ranked[0]
    plan_loads(div_tree, div_leaves)
    div_form = (div_tree, div_leaves, div_inst, div_pin, div_net)
    report(f"  taken, of the {min(len(choices), args.forms)} best placed forms: {div_inst} {div_pin} from {div_net} to "
           f"{tree_text(div_tree, [div_leaves.get(i, n) for i, n in enumerate(div_names)])}")

    # count bit 2: its next state from nets outside the fan-out of that pin
    count_names, search = pool_search(staged_pair.sim.forward([div_output]))
    count_solutions = []
    for cost in range(args.max_gates + 1):
        count_solutions = search.solve(values_b(target_nets[NEW_COUNT]), full, cost)
        if count_solutions:
            break
    if not count_solutions:
        fail(f"no implementation of the next state of {NEW_COUNT} in {args.max_gates} spare gates")
    # the plan holds the bit through a mux, as the kit's flops have no
    # enable: select low keeps the bit's own output
    hold = ("net", count_names.index(NEW_COUNT))
    count_solutions = [t for t in count_solutions if not degenerate(t)]
    held = [t for t in count_solutions if holds(t, hold)]
    report(f"  {NEW_COUNT} next state: {len(count_solutions)} forms in {tree_gates(count_solutions[0])} gates, "
           f"{len(held)} of them hold the bit through a mux on an enable")
    scored = sorted((leaf_choice(t, count_names, flop_place)[0], tree_text(t, count_names), t) for t in held or count_solutions)
    ranked = []
    for score, text, tree in scored[:args.forms]:
        _, leaves = leaf_choice(tree, count_names, flop_place)
        total, _, _ = placed((tree, leaves, flop, "D", instances[flop]["D"]), div_form)
        ranked.append((score[:2], round(total, 1), text, tree, leaves))
    ranked.sort(key=lambda r: r[:3])
    _, _, _, count_tree, count_leaves = ranked[0]
    plan_loads(count_tree, count_leaves)
    report(f"  taken, of the {min(len(scored), args.forms)} best placed: "
           f"{tree_text(count_tree, [count_leaves.get(i, n) for i, n in enumerate(count_names)])}")

    # gates on spares, by the least wiring
    report("")
    report("patch")
    total, patch, outputs = placed((count_tree, count_leaves, flop, "D", None), div_form)
    count_next, div_next = outputs["count"], outputs["div"]
    patch.fixed_uses = [(flop, flop_cluster, "flop", f"{NEW_COUNT}: D {count_next}, RESET_B {count_reset}")]
    uses, moves = patch.operations([(flop, "D", count_next), (flop, "RESET_B", count_reset),
                                    (div_inst, div_pin, div_next)])
    operations = uses + [{"op": "rename_net", "instance": flop, "pin": "Q", "net": NEW_COUNT}] + moves + id_operations
    for op in uses:
        cluster, role, text = patch.used[op["instance"]]
        report(f"  {op['instance']} ({op['master']}, cluster {cluster}, at {op['x']} {op['y']}): {text}")
    report(f"  {div_inst} {div_pin}: from {div_net} to {div_next}")
    report(f"  spares chosen for the least total half perimeter of the nets they join: {total:.1f} um")

    # the patched base against revision 2.2
    report("")
    final = apply_operations(base, operations)
    final_pair = Pair(final, reference, cells)
    touched = touched_nets(operations)
    good = check_netlist(final_pair, args, report, "patched release 2.3 against revision 2.2", touched)

    # nets whose connections change, with their 2.3 wiring
    report("")
    report("changed nets: loads in 2.3 and after, wiring in 2.3")
    final_design = final_pair.design
    renamed = {NEW_COUNT: instances[flop]["Q"]}
    over = []
    for net in sorted(touched):
        old = renamed.get(net, net)
        before = len(design.loads.get(old, [])) if old in design.loads or old in design.driver else 0
        after = len(final_design.loads.get(net, []))
        if after > max_fanout:
            over.append(net)
        label = f" (2.3 name {old})" if old != net else ""
        pins = [final_design.driver.get(net, ("", ""))[0]] + [i for i, _ in final_design.loads.get(net, [])]
        places = [layout.centre(i) for i in pins if i in layout.components]
        span = (max(p[0] for p in places) - min(p[0] for p in places) + max(p[1] for p in places)
                - min(p[1] for p in places)) if places else 0.0
        report(f"  {net}{label}: {before} -> {after} loads, pins span {span:.1f} um (half perimeter), "
               f"2.3 wiring {layout.layer_text(old)}" + (", held Metal5 wiring" if layout.upper(old) else ""))
    if over:
        report("  over the fanout limit of " + str(max_fanout) + ": " + ", ".join(over))
        good = False

    write_operations(f"{args.out}/patch.tsv", operations)
    lines = []
    for op in uses:
        cluster, role, text = patch.used[op["instance"]]
        lines.append(f"{op['instance']}\t{cluster}\t{role}\t{text}")
    with open(f"{args.out}/spares_used.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.spares:
        committed = [l.rstrip("\n") for l in open(args.spares) if l.strip()]
        if committed != lines:
            report("")
            report(f"the spares used differ from {args.spares}:")
            for line in sorted(set(committed) ^ set(lines)):
                report(("  computed: " if line in lines else "  listed:   ") + line)
            good = False
        else:
            report("")
            report(f"spares used as listed in {args.spares}")
    report.write(f"{args.out}/compare.txt")
    if not good:
        sys.exit(1)


def check(args):
    report = Report()
    cells, _ = load_library(args.liberty)
    netlist = read_verilog(args.netlist)
    touched = set()
    if args.patch:
        operations = read_operations(args.patch)
        netlist = apply_operations(netlist, operations)
        touched |= touched_nets(operations)
    if args.changed_nets:
        touched |= {unescape(l.strip()) for l in open(args.changed_nets) if l.strip()}
    reference = Reference(read_verilog(args.new), cells)
    pair = Pair(netlist, reference, cells)
    report(f"netlist {args.netlist}" + (f" with {args.patch}" if args.patch else ""))
    report(f"reference {args.new}")
    good = check_netlist(pair, args, report, "against revision 2.2", touched)
    report("PASS" if good else "FAIL")
    if args.report:
        report.write(args.report)
    if not good:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["compute", "check"])
    parser.add_argument("--base", help="release 2.3 final netlist")
    parser.add_argument("--base-def", help="release 2.3 final DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--new", required=True, help="revision 2.2 netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", default=".")
    parser.add_argument("--spares", help="the committed list of spares used")
    parser.add_argument("--netlist", help="netlist to check")
    parser.add_argument("--patch", help="operations to apply before the check")
    parser.add_argument("--changed-nets", help="nets whose fan-out is checked exhaustively")
    parser.add_argument("--report")
    parser.add_argument("--words", type=int, default=1024)
    parser.add_argument("--passes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive-limit", type=int, default=34)
    parser.add_argument("--search-limit", type=int, default=20)
    parser.add_argument("--max-gates", type=int, default=3)
    parser.add_argument("--forms", type=int, default=40, help="forms of each change placed on trial")
    args = parser.parse_args()
    if args.mode == "compute":
        compute(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
