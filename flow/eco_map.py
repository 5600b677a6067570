#!/usr/bin/env python3
"""Maps a logic change onto the free spare cells of a routed layout.

The start netlist is the layout's, the new one a synthesis of the changed RTL
from the spares' kinds alone. Both are simulated on the same random values of
ports, register states and macro outputs. A register, macro pin or output
whose input differs is changed, and the cone of gates that drives it in the
new netlist is copied onto spares, down to nets that the start netlist already
has (matched by their simulated values) or to registers and ports. The final
proof is the equivalence check of the result, not this matching.
"""

import argparse
import gzip
import hashlib
import itertools
import math
import re
import sys
from collections import defaultdict

import numpy

WORDS = 8192
FLOOR = 16
SUBSTITUTE_UM = 20
INVERTER_UM = 20
LONG_UM = 30
REACH_UM = 90


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "state": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                flop_body = block(body, flop.end() - 1)
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                cell["state"] = (flop.group(1), flop.group(2), next_state)
            if re.search(r"\b(latch|clock_gating_integrated_cell)\b", body):
                cell["gate"] = True
            cells[name] = cell
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced liberty group")


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, exclusive())
        return left

    def exclusive():
        left = conjunction()
        while peek() == "^":
            take()
            left = ("xor", left, conjunction())
        return left

    def conjunction():
        left = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, unary())
        return left

    def unary():
        if peek() == "!":
            take()
            term = ("not", unary())
        elif peek() == "(":
            take()
            term = either()
            if take() != ")":
                raise ValueError("bad function " + text)
        else:
            token = take()
            term = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    tree = either()
    if position != len(tokens):
        raise ValueError("bad function " + text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return numpy.full(WORDS, ~numpy.uint64(0) if tree[1] else numpy.uint64(0), dtype=numpy.uint64)
    if kind == "not":
        return ~evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": numpy.bitwise_and, "or": numpy.bitwise_or, "xor": numpy.bitwise_xor}[kind](left, right)


def truth(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - truth(tree[1], values)
    left, right = truth(tree[1], values), truth(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def realizations(cells, wanted, spare_masters):
    """Spare kinds that give a cell's function with inputs joined or left
    tied low, each with the spare pin that every wanted input drives."""
    cell = cells[wanted]
    if cell["state"] is not None or len(cell["outputs"]) != 1:
        return [(wanted, {pin: pin for pin in cell["inputs"]})] if wanted in spare_masters else []
    want_tree = parse_function(next(iter(cell["outputs"].values())))
    inputs = cell["inputs"]
    rows = [dict(zip(inputs, bits)) for bits in itertools.product((0, 1), repeat=len(inputs))]
    wanted_values = [truth(want_tree, row) for row in rows]
    found = []
    for master in sorted(spare_masters):
        spare = cells.get(master)
        if spare is None or spare["state"] is not None or len(spare["outputs"]) != 1:
            continue
        tree = parse_function(next(iter(spare["outputs"].values())))
        choices = inputs + [None]
        fitting = []
        for assignment in itertools.product(choices, repeat=len(spare["inputs"])):
            if not set(inputs) <= set(assignment):
                continue
            values = []
            for row in rows:
                values.append(truth(tree, {pin: (row[source] if source is not None else 0)
                                           for pin, source in zip(spare["inputs"], assignment)}))
            if values == wanted_values:
                fitting.append(assignment)
        if fitting:
            # the fewest pins joined, to load the nets least
            assignment = min(fitting, key=lambda item: (sum(1 for pin in item if pin is not None), str(item)))
            found.append((master, dict(zip(spare["inputs"], assignment))))
    found.sort(key=lambda item: item[0] != wanted)
    return found


# netlists

def clean(name):
    return name.replace("\\", "").strip()


def register_name(name):
    return clean(name).split("$")[0]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                width, names = bus_range(words[1])
                for name in names:
                    for bit in width:
                        self.ports[name if bit is None else "%s[%d]" % (name, bit)] = words[0]
            elif words[0] in ("wire", "reg"):
                continue
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.alias[net_name(left)] = net_name(right)
            else:
                self.add_instance(statement)
        self.resolve()

    def add_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("unread statement: " + statement[:80])
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [part.strip() for part in value[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections["%s[%d]" % (pin.group(1), len(bits) - 1 - index)] = net_name(bit)
            else:
                connections[pin.group(1)] = net_name(value)
        self.instances[name] = (master, connections)

    def resolve(self):
        def final(net):
            seen = set()
            while net in self.alias and net not in seen:
                seen.add(net)
                net = self.alias[net]
            return net
        self.instances = {name: (master, {pin: final(net) for pin, net in pins.items()})
                          for name, (master, pins) in self.instances.items()}
        self.port_net = {port: final(port) for port in self.ports}
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.port_net[port]] = ("port", port)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if cell is None:
                    continue
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # macros and blocks: a pin on a net that nothing else drives is an output
        for name, (master, pins) in self.instances.items():
            if master in self.cells:
                continue
            for pin, net in pins.items():
                if net in self.driver or net.startswith("1'b"):
                    self.loads[net].append((name, pin))
                else:
                    self.driver[net] = (name, pin)


def split_statements(body):
    statements, depth, start = [], 0, 0
    for index, char in enumerate(body):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0:
            statements.append(body[start:index].strip())
            start = index + 1
    return statements


def bus_range(text):
    match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
    if match:
        high, low = int(match.group(1)), int(match.group(2))
        width = list(range(min(high, low), max(high, low) + 1))
        rest = match.group(3)
    else:
        width, rest = [None], text
    return width, [clean(name) for name in rest.split(",") if name.strip()]


def net_name(text):
    text = text.strip()
    if re.match(r"^\d+'b[01]$", text):
        return "1'b" + text[-1]
    return clean(text)


# simulation

class Simulation:
    def __init__(self, netlist, sources, held):
        self.netlist = netlist
        self.sources = sources
        self.held = held
        self.values = {}
        self.trees = {}

    def source(self, key):
        # Each bus draws its bits evenly, sparse (one in eight set) or dense,
        # a choice made anew for every 64 patterns and shared by its bits, so
        # that decodes of one address or strobe come up often enough to be
        # told apart.
        if key not in self.sources:
            generator = numpy.random.default_rng(seed(key))
            bus = numpy.random.default_rng(seed(key.split("[")[0])).integers(0, 3, WORDS)

            def draw():
                return generator.integers(0, 2 ** 63, WORDS, dtype=numpy.uint64) * numpy.uint64(2) \
                    + generator.integers(0, 2, WORDS, dtype=numpy.uint64)
            even, first, second, third = draw(), draw(), draw(), draw()
            value = even.copy()
            value[bus == 1] = (first & second & third)[bus == 1]
            value[bus == 2] = (first | second | third)[bus == 2]
            self.sources[key] = value
        return self.sources[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.inputs_of(current)
            missing = [item for item in pending if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.compute(current)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        kind, detail = self.classify(net)
        if kind != "gate":
            return []
        name, pin = detail
        master, pins = self.netlist.instances[name]
        return [pins[input_pin] for input_pin in self.netlist.cells[master]["inputs"] if input_pin in pins]

    def classify(self, net):
        if net in ("1'b0", "1'b1"):
            return "const", int(net[-1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "undriven", net
        name, pin = driver
        if name == "port":
            return "port", pin
        master, _ = self.netlist.instances[name]
        cell = self.netlist.cells.get(master)
        if cell is None:
            return "macro", (name, pin)
        if cell["state"] is not None:
            return "register", (name, pin)
        if cell.get("gate"):
            return "macro", (name, pin)
        return "gate", (name, pin)

    def compute(self, net):
        kind, detail = self.classify(net)
        ones = ~numpy.uint64(0)
        if kind == "const":
            return numpy.full(WORDS, ones if detail else numpy.uint64(0), dtype=numpy.uint64)
        if kind == "port":
            if detail in self.held:
                return numpy.full(WORDS, ones if self.held[detail] else numpy.uint64(0), dtype=numpy.uint64)
            return self.source("port:" + detail)
        if kind == "undriven":
            return numpy.zeros(WORDS, dtype=numpy.uint64)
        name, pin = detail
        if kind == "macro":
            return self.source("macro:%s/%s" % (name, pin))
        master, pins = self.netlist.instances[name]
        cell = self.netlist.cells[master]
        if kind == "register":
            state = self.source("register:" + register_name(name))
            state_pin, inverse_pin, _ = cell["state"]
            function = cell["outputs"][pin]
            tree = self.tree(function)
            return evaluate(tree, {state_pin: state, inverse_pin: ~state})
        tree = self.tree(cell["outputs"][pin])
        values = {input_pin: self.value(pins[input_pin]) for input_pin in cell["inputs"] if input_pin in pins}
        return evaluate(tree, values)

    def tree(self, function):
        if function not in self.trees:
            self.trees[function] = parse_function(function)
        return self.trees[function]

    def next_state(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.netlist.cells[master]
        tree = self.tree(cell["state"][2])
        values = {}
        for pin in cell["inputs"]:
            if pin in pins:
                values[pin] = self.value(pins[pin])
            else:
                values[pin] = numpy.zeros(WORDS, dtype=numpy.uint64)
        if "SE" in values:
            values["SE"] = numpy.zeros(WORDS, dtype=numpy.uint64)
        return evaluate(tree, values)


def seed(text):
    return int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "little")


def signature(values):
    return hashlib.sha1(values.tobytes()).digest()


def ones(values):
    return int(sum(bin(int(word)).count("1") for word in values))


# the change

def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is not None and cell["state"] is not None:
            points["register:" + register_name(name)] = ("register", name)
        elif cell is None or cell.get("gate"):
            for pin, net in pins.items():
                if netlist.driver.get(net) != (name, pin):
                    points["pin:%s/%s" % (name, pin)] = ("pin", name, pin)
    for port, direction in netlist.ports.items():
        if direction == "output":
            points["port:" + port] = ("port", port)
    return points


def point_value(simulation, point):
    # a register's point is its data pin; scan enable is held low, and the
    # flops of both netlists store the same way
    if point[0] == "register":
        return simulation.value(simulation.netlist.instances[point[1]][1]["D"])
    if point[0] == "pin":
        _, name, pin = point
        return simulation.value(simulation.netlist.instances[name][1][pin])
    return simulation.value(simulation.netlist.port_net[point[1]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL from the spares' kinds")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en", "test_mode"], help="inputs held at 0")
    parser.add_argument("--skip", nargs="*", default=["scan_out"], help="outputs not compared")
    parser.add_argument("--edits", required=True, help="Tcl of the database edits")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    start = Netlist(arguments.start, cells)
    new = Netlist(arguments.new, cells)
    held = {port: 0 for port in arguments.hold}
    sources = {}
    old_sim = Simulation(start, sources, held)
    new_sim = Simulation(new, sources, held)
    places, masters, statuses = read_def(arguments.def_file)
    lines = []

    # registers keep their names, so the new ones are the names that the
    # start lacks
    start_registers = {register_name(name): name for name, (master, _) in start.instances.items()
                       if master in cells and cells[master]["state"] is not None}
    new_registers = {register_name(name): name for name, (master, _) in new.instances.items()
                     if master in cells and cells[master]["state"] is not None}
    missing = sorted(set(start_registers) - set(new_registers))
    missing = [name for name in missing if not name.startswith("spare_")]
    if missing:
        sys.exit("eco_map: registers of the layout that the new netlist lacks: " + ", ".join(missing[:10]))
    added = sorted(set(new_registers) - set(start_registers))

    # changed points
    start_points = endpoints(start)
    changed = []
    for key, point in sorted(endpoints(new).items()):
        if key.startswith("port:") and any(key[5:].startswith(prefix) for prefix in arguments.skip):
            continue
        if key.startswith("register:") and key[9:] in added:
            changed.append(key)
            continue
        if key not in start_points:
            sys.exit("eco_map: %s has no counterpart in the layout" % key)
        if signature(point_value(new_sim, point)) != signature(point_value(old_sim, start_points[key])):
            changed.append(key)
    lines.append("changed points: %d" % len(changed))
    for key in changed:
        lines.append("  " + key)

    # nets of the start by value, and their complements, which cost an
    # inverter; values that are almost constant are left out, since random
    # values can't tell them apart
    known = {}
    for net in sorted(set(start.driver)):
        kind, _ = old_sim.classify(net)
        if kind in ("undriven",):
            continue
        value = old_sim.value(net)
        count = ones(value)
        if count < FLOOR or count > WORDS * 64 - FLOOR:
            continue
        known.setdefault(signature(value), []).append(("net", net))
        known.setdefault(signature(~value), []).append(("inverted", net))

    points = endpoints(new)
    patch = Patch(cells, start, new, start_registers, new_registers, added, lines)
    patch.where = places
    patch.known = known

    # the old next states of the changed points, and the literals that patches
    # may use: the nets in the old cones of those points and the new registers
    targets = {}
    for key in changed:
        point = points[key]
        targets[key] = point_value(new_sim, point)
    old_points = {key: start_points[key] for key in changed if key in start_points}
    cone_nets = set()
    for key, point in old_points.items():
        cone_nets |= fanin(start, old_sim, point_root(start, point))
    # the next states of every register of the start are literals too
    literal_nets = set(cone_nets)
    for name in start_registers.values():
        literal_nets.add(start.instances[name][1]["D"])
        literal_nets.add(start.instances[name][1].get("QN"))
    literal_nets.discard(None)
    ANCHORS.update(("old", start.instances[name][1]["D"]) for name in start_registers.values())
    literals = []
    for net in sorted(literal_nets):
        value = old_sim.value(net)
        if FLOOR <= ones(value) <= WORDS * 64 - FLOOR:
            literals.append((("old", net), value))
    for register in added:
        literals.append((("state", register), sources["register:" + register]))
    lines.append("literals: %d" % len(literals))
    patch.literals = literals

    # 1. one net of the start replaced by a patch of itself, where that
    # mends several points at once
    fixed = set()
    substitution = find_substitution(start, old_sim, cone_nets, old_points, targets, literals, all_points(start))
    if substitution is not None:
        net, form, product, mended, selected = substitution
        out = patch.build(form, ("old", net), product, "at:" + selected[0][0])
        for inst, pin in selected:
            patch.rewire(inst, pin, out)
        patch.known_new[signature(combine(form, old_sim.value(net), product, literals))] = out
        fixed |= mended
        lines.append("substitution of %s at %d of its loads: %s %s mends %s" % (
            net, len(selected), form, describe(product), ", ".join(sorted(mended))))

    # 2. each point left, as its old next state patched, or 3. its cone copied
    for key in changed:
        if key in fixed:
            continue
        point = points[key]
        if key in old_points:
            old_value = point_value(old_sim, old_points[key])
            plan = rectify(old_value, targets[key], literals)
            if plan is not None:
                form, product = plan
                root = ("old", point_root(start, old_points[key]))
                out = patch.build(form, root, product, key)
                patch.rewire_point(old_points[key], out)
                lines.append("%s: old next state %s %s" % (key, form, describe(product)))
                continue
        else:
            product = product_cover(targets[key], ~targets[key], literals)
            if product:
                patch.new_d[key[9:]] = patch.build("product", None, product, key)
                lines.append("%s: a product of %s" % (key, describe(product)))
                continue
        out = patch.copy_cone(key, point, new_sim, known)
        if key in old_points:
            patch.rewire_point(old_points[key], out)
        else:
            patch.new_d[key[9:]] = out
        lines.append("%s: cone of %d gates copied" % (key, patch.copied[key]))

    patch.place(masters, places, statuses)
    patch.write(arguments.edits, arguments.report)


def clock_root(netlist, net):
    """The port that a clock net comes from, through buffers, inverters and
    clock gates."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "port":
            return pin
        master, pins = netlist.instances[inst]
        cell = netlist.cells.get(master)
        if cell is None:
            return None
        if cell.get("gate"):
            net = pins.get("CLK")
        elif len(cell["inputs"]) == 1:
            net = pins.get(cell["inputs"][0])
        else:
            return None
    return None


def point_root(netlist, point):
    if point[0] == "register":
        return netlist.instances[point[1]][1]["D"]
    if point[0] == "pin":
        return netlist.instances[point[1]][1][point[2]]
    return netlist.port_net[point[1]]


def all_points(netlist):
    return endpoints(netlist)


def fanin(netlist, simulation, root):
    nets, stack = set(), [root]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        kind, detail = simulation.classify(net)
        if kind == "gate":
            stack.extend(pins_in(netlist, detail[0]))
    return nets


def forward(netlist, loads):
    """Gates reached forward from some load pins, and the nets they drive."""
    reached, nets = set(), set()
    stack = [inst for inst, _ in loads]
    while stack:
        inst = stack.pop()
        master = netlist.instances[inst][0]
        cell = netlist.cells.get(master)
        if cell is None or cell["state"] is not None or cell.get("gate") or inst in reached:
            continue
        reached.add(inst)
        for out_pin in cell["outputs"]:
            net = netlist.instances[inst][1].get(out_pin)
            if net is not None:
                nets.add(net)
                stack.extend(load for load, _ in netlist.loads.get(net, []))
    return reached, nets


def forced_values(simulation, forced, value, gates):
    """Values with the pins of forced reading value, through gates."""
    netlist = simulation.netlist
    cache = {}

    def get(current):
        if current in cache:
            return cache[current]
        driver = netlist.driver.get(current)
        if driver is not None and driver[0] in gates:
            inst, pin = driver
            master, pins = netlist.instances[inst]
            cell = netlist.cells[master]
            values = {}
            for input_pin in cell["inputs"]:
                if input_pin in pins:
                    values[input_pin] = value if (inst, input_pin) in forced else get(pins[input_pin])
            cache[current] = evaluate(simulation.tree(cell["outputs"][pin]), values)
        else:
            cache[current] = simulation.value(current)
        return cache[current]
    return get


ANCHORS = set()


def product_cover(must_one, must_zero, literals, limit=6):
    """A product of literals that is 1 wherever must_one is and 0 wherever
    must_zero is, or None. Products that start from a register's next state
    are taken before others of their size, because random values can leave
    rare decodes unseen and such a net holds the whole decode."""
    # a product is trusted only where the values show its ones and zeros
    # often enough; else the cone is copied
    if ones(must_one) < FLOOR or ones(must_zero) < FLOOR:
        return None
    best = greedy_cover(must_one, must_zero, literals, limit)
    values = dict(literals)
    for reference in sorted(ANCHORS):
        anchor = values.get(reference)
        if anchor is None or (must_one & ~anchor).any():
            continue
        rest = greedy_cover(must_one, must_zero & anchor, literals, limit - 1)
        if rest is not None and (best is None or len(rest) + 1 <= len(best)):
            best = [(reference, False)] + rest
            break
    return best or None


def greedy_cover(must_one, must_zero, literals, limit):
    if not must_zero.any():
        return []
    candidates = []
    for reference, value in literals:
        for negative, literal in ((False, value), (True, ~value)):
            if not (must_one & ~literal).any():
                candidates.append(((reference, negative), literal))
    chosen, remaining = [], must_zero.copy()
    while remaining.any():
        if len(chosen) == limit or not candidates:
            return None
        best = min(candidates, key=lambda item: (ones(remaining & item[1]), item[0][1], str(item[0][0])))
        left = remaining & best[1]
        if ones(left) == ones(remaining):
            return None
        chosen.append(best[0])
        remaining = left
    return chosen


def describe(product):
    return " & ".join(("!" if negative else "") + reference[1] for reference, negative in product)


def combine(form, root, product, literals):
    values = dict(literals)
    term = ~numpy.zeros(WORDS, dtype=numpy.uint64)
    for reference, negative in product:
        term &= ~values[reference] if negative else values[reference]
    return root | term if form == "or" else root & ~term


def rectify(old_value, target, literals):
    set_bits = target & ~old_value
    clear_bits = old_value & ~target
    if not clear_bits.any():
        product = product_cover(set_bits, ~target, literals)
        return None if product is None else ("or", product)
    if not set_bits.any():
        product = product_cover(clear_bits, target, literals)
        return None if product is None else ("and_not", product)
    return None


def find_substitution(start, simulation, candidates, old_points, targets, literals, points):
    """One net of the start, seen by some of its loads as a patch of itself,
    that mends several changed points and leaves every other point as it
    was. Only loads whose cones reach changed points alone are taken."""
    roots = {}
    for key, point in points.items():
        roots.setdefault(point_root(start, point), []).append(key)
    changed_roots = {point_root(start, point) for point in old_points.values()}
    best = None
    for net in sorted(candidates):
        kind, _ = simulation.classify(net)
        if kind not in ("gate", "register", "port"):
            continue
        selected = []
        for load in start.loads.get(net, []):
            cell = start.cells.get(start.instances[load[0]][0])
            if cell is None or cell["state"] is not None or cell.get("gate"):
                continue
            _, nets = forward(start, [load])
            reached = {root for root in nets if root in roots}
            if reached and reached <= changed_roots:
                selected.append(load)
        if not selected:
            continue
        gates, nets = forward(start, selected)
        keys = [key for root in nets for key in roots.get(root, [])]
        mended = {key for key in keys if key in old_points}
        if len(mended) < 2:
            continue
        forced = set(selected)
        low = forced_values(simulation, forced, numpy.zeros(WORDS, dtype=numpy.uint64), gates)
        high = forced_values(simulation, forced, ~numpy.zeros(WORDS, dtype=numpy.uint64), gates)
        can_low = ~numpy.zeros(WORDS, dtype=numpy.uint64)
        can_high = can_low.copy()
        for key in keys:
            root = point_root(start, points[key])
            wanted = targets[key] if key in old_points else simulation.value(root)
            can_low &= ~(low(root) ^ wanted)
            can_high &= ~(high(root) ^ wanted)
        if (~(can_low | can_high)).any():
            continue
        value = simulation.value(net)
        must_one = can_high & ~can_low
        must_zero = can_low & ~can_high
        plans = []
        if not (must_one & ~value).any():
            product = product_cover(must_zero & value, must_one, literals)
            if product is not None:
                plans.append(("and_not", product))
        if not (must_zero & value).any():
            product = product_cover(must_one & ~value, must_zero, literals)
            if product is not None:
                plans.append(("or", product))
        for form, product in plans:
            score = (-len(mended), len(product) + sum(1 for _, negative in product if negative), len(selected))
            if best is None or score < best[0]:
                best = (score, (net, form, product, mended, selected))
    return None if best is None else best[1]


class Patch:
    def __init__(self, cells, start, new, start_registers, new_registers, added, lines):
        self.cells = cells
        self.start = start
        self.new = new
        self.start_registers = start_registers
        self.new_registers = new_registers
        self.added = added
        self.lines = lines
        self.gates = []
        self.rewires = []
        self.cache = {}
        self.copied = {}
        self.known_new = {}
        self.flops = {}
        self.long_nets = set()
        self.mapped = {}
        self.new_d = {}
        self.count = 0
        self.masters = {}
        for name in cells:
            for kind in ("AND2x2", "OR2x2", "INVx1"):
                if name.startswith(kind + "_") and name.endswith("75t_R"):
                    self.masters[kind] = name

    def net(self):
        self.count += 1
        return ("new", "eco_net_%d" % self.count)

    def gate(self, kind, inputs, tag):
        key = (kind, tuple(inputs))
        if key in self.cache:
            return self.cache[key]
        master = self.masters[kind] if kind in self.masters else kind
        out = self.net()
        pins = self.cells[master]["inputs"]
        self.gates.append({"master": master, "inputs": dict(zip(pins, inputs)), "output": out, "target": tag})
        self.cache[key] = out
        return out

    def literal(self, reference, negative, tag):
        if reference[0] == "state":
            # a register's state is simulated as it shows on QN
            qn = ("qn", reference[1])
            return self.gate("INVx1", [qn], tag) if negative else qn
        return self.gate("INVx1", [reference], tag) if negative else reference

    def build(self, form, root, product, tag):
        # each literal from the net of its value nearest the patch
        near = self.spot(tag)
        moved = []
        for reference, negative in product:
            if reference[0] == "old" and near is not None:
                value = dict(self.literals)[reference]
                options = []
                for kind, net in self.known.get(signature(value), []):
                    driver = self.start.driver.get(net, ("port",))[0]
                    if driver == "port" or driver not in self.where:
                        continue
                    flipped = negative != (kind == "inverted")
                    cost = math.dist(self.where[driver], near) + (INVERTER_UM if flipped else 0)
                    options.append((cost, net, flipped))
                if options:
                    _, net, flipped = min(options)
                    reference, negative = ("old", net), flipped
            moved.append((reference, negative))
        terms = [self.literal(reference, negative, tag) for reference, negative in moved]
        # a balanced tree keeps the patch shallow
        while len(terms) > 1:
            pairs = [terms[index:index + 2] for index in range(0, len(terms), 2)]
            terms = [self.gate("AND2x2", pair, tag) if len(pair) == 2 else pair[0] for pair in pairs]
        term = terms[0]
        if form == "product":
            return term
        if form == "or":
            return self.gate("OR2x2", [root, term], tag)
        return self.gate("AND2x2", [root, self.gate("INVx1", [term], tag)], tag)

    def rewire(self, inst, pin, reference):
        self.rewires.append((inst, pin, reference))

    def rewire_point(self, point, reference):
        if point[0] == "register":
            self.rewire(point[1], "D", reference)
        elif point[0] == "pin":
            self.rewire(point[1], point[2], reference)
        else:
            sys.exit("eco_map: output port %s changes" % point[1])

    def spot(self, tag):
        name = tag.split(":", 1)[1]
        if tag.startswith("at:"):
            return self.where.get(name)
        if tag.startswith("register:") and name in self.start_registers:
            return self.where.get(self.start_registers[name])
        return None

    def copy_cone(self, key, point, simulation, known):
        root = point_root(self.new, point)
        name = key.split(":", 1)[1]
        if key.startswith("register:") and name in self.start_registers:
            near = self.where.get(self.start_registers[name])
        else:
            unit = name.split(".")[0]
            spots = [self.where[instance] for instance in self.where
                     if instance.split(".")[0] == unit and not instance.startswith("spare_")]
            near = (sorted(x for x, _ in spots)[len(spots) // 2], sorted(y for _, y in spots)[len(spots) // 2]) \
                if spots else None
        mapped = self.mapped
        copied = 0
        order = []
        stack = [root]
        while stack:
            net = stack.pop()
            if net in mapped or net in order:
                continue
            value = simulation.value(net) if simulation.classify(net)[0] != "undriven" else None
            kind, detail = simulation.classify(net)
            if kind == "register" and register_name(detail[0]) in self.added:
                mapped[net] = ("qn", register_name(detail[0])) if detail[1] == "QN" else None
                if mapped[net] is None:
                    sys.exit("eco_map: new register %s is read on %s" % detail)
                continue
            if value is not None and signature(value) in self.known_new:
                mapped[net] = self.known_new[signature(value)]
                continue
            found = leaf_of(net, simulation, self.start, self.start_registers, known, self.where, near)
            if found is not None:
                mapped[net] = ("old", found[1]) if found[0] == "net" else self.gate("INVx1", [("old", found[1])], key)
                continue
            if kind != "gate":
                sys.exit("eco_map: %s (%s) has no counterpart in the layout" % (net, kind))
            order.append(net)
            stack.extend(pins_in(self.new, detail[0]))
        # gates in an order that maps inputs first
        done = set(mapped)
        while order:
            for net in list(order):
                gate, pin = self.new.driver[net]
                master, pins = self.new.instances[gate]
                inputs = [pins[input_pin] for input_pin in self.cells[master]["inputs"] if input_pin in pins]
                if all(item in done for item in inputs):
                    out = self.net()
                    self.gates.append({"master": master,
                                       "inputs": {input_pin: mapped[pins[input_pin]]
                                                  for input_pin in self.cells[master]["inputs"] if input_pin in pins},
                                       "output": out, "target": key})
                    mapped[net] = out
                    done.add(net)
                    order.remove(net)
                    copied += 1
        self.copied[key] = copied
        return mapped[root]

    def place(self, masters, places, statuses):
        free = defaultdict(list)
        for name, master in masters.items():
            if name.startswith("spare_") and "_tie_" not in name:
                free[master].append(name)
        self.spare_masters = masters
        self.places = places
        ways, taken, short = {}, set(), defaultdict(int)
        middles = {}

        def middle(key):
            if key in middles:
                return middles[key]
            name = key.split(":", 1)[1]
            if key.startswith("at:"):
                middles[key] = places[name]
                return middles[key]
            if key.startswith("register:") and name in self.start_registers:
                middles[key] = places[self.start_registers[name]]
                return middles[key]
            unit = name.split(".")[0]
            points = [places[instance] for instance in places
                      if instance.split(".")[0] == unit and not instance.startswith("spare_")]
            if not points:
                sys.exit("eco_map: no cell of unit %s in the layout" % unit)
            xs = sorted(point[0] for point in points)
            ys = sorted(point[1] for point in points)
            middles[key] = (xs[len(xs) // 2], ys[len(ys) // 2])
            return middles[key]

        def take(master, near, suits=lambda name: True):
            if master not in ways:
                ways[master] = realizations(self.cells, master, set(free))
            choices = []
            for spare_master, pins in ways[master]:
                penalty = 0 if spare_master == master else SUBSTITUTE_UM
                for name in free[spare_master]:
                    if name not in taken and suits(name):
                        choices.append((math.dist(places[name], near) + penalty, name, pins))
            if not choices:
                short[master] += 1
                return None, None
            _, name, pins = min(choices)
            taken.add(name)
            return name, pins

        # gates that read no new register first, each near its point; then
        # each new register near the gates that read it, and the gates of its
        # own cone near it
        def reads(gate, register):
            return ("qn", register) in gate["inputs"].values()

        feeding = {register: self.cone_of(self.new_d[register]) for register in self.added}
        late = set().union(*feeding.values()) if feeding else set()
        for gate in self.gates:
            if id(gate) not in late:
                gate["spare"], gate["pins"] = take(gate["master"], middle(gate["target"]))
        for register in self.added:
            readers = [places[gate["spare"]] for gate in self.gates
                       if reads(gate, register) and gate.get("spare")]
            readers += [places[inst] for inst, pin, reference in self.rewires
                        if reference == ("qn", register) and inst in places]
            if readers:
                near = (sum(x for x, _ in readers) / len(readers), sum(y for _, y in readers) / len(readers))
            else:
                near = middle("register:" + register)
            flop = self.new.instances[self.new_registers[register]][0].replace("DFFHQNx1", "SDFHx1")
            clock = clock_root(self.new, self.new.instances[self.new_registers[register]][1]["CLK"])
            self.flops[register], _ = take(flop, near, lambda name: clock_root(
                self.start, self.start.instances[name][1].get("CLK")) == clock)
            for gate in self.gates:
                if id(gate) in feeding[register] and not gate.get("spare"):
                    gate["spare"], gate["pins"] = take(gate["master"], places[self.flops[register]])
        self.places = places

        # a net that reaches far from its driver gets a spare buffer beside
        # the driver, which takes the far loads
        self.places = places
        buffer = next(name for name in sorted(self.cells) if name.startswith("BUFx2_") and name.endswith("75t_R"))
        loads = defaultdict(list)
        for gate in self.gates:
            for pin, reference in gate["inputs"].items():
                if gate.get("spare"):
                    loads[reference].append((gate, pin, places[gate["spare"]]))
        for index, (inst, pin, reference) in enumerate(self.rewires):
            if inst in places:
                loads[reference].append((index, pin, places[inst]))
        def reach(item):
            source = self.position_of(item[0])
            far = max((math.dist(source, load[2]) for load in item[1]), default=0) if source else 0
            return (item[0][0] != "qn", -far, str(item[0]))

        for reference, items in sorted(loads.items(), key=reach):
            source = self.position_of(reference)
            if source is None:
                continue
            far = [item for item in items if math.dist(source, item[2]) > LONG_UM]
            # a spare flop's output also drives its chain, so a buffer takes
            # all its new loads
            if reference[0] == "qn":
                far = items
            if not far:
                continue
            # a buffer helps only beside the driver
            # and only one of two-fold drive: a buffer, or an AND2 or OR2 with
            # its inputs joined
            spare, pins = take(buffer, source, lambda name: re.match(r"(BUF|AND2|OR2)x2_", masters.get(name, ""))
                               and math.dist(places[name], source) <= REACH_UM)
            if spare is None:
                short.pop(buffer, None)
                self.long_nets.add(reference)
                continue
            out = self.net()
            self.gates.append({"master": buffer, "inputs": {"A": reference}, "output": out,
                               "target": "repeater", "spare": spare, "pins": pins})
            for owner, pin, _ in far:
                if isinstance(owner, dict):
                    owner["inputs"][pin] = out
                else:
                    inst, load_pin, _ = self.rewires[owner]
                    self.rewires[owner] = (inst, load_pin, out)
            self.lines.append("repeater on %s beside its driver: %d far loads" % (reference[1], len(far)))
            self.long_nets.add(out)

        kinds = defaultdict(int)
        for gate in self.gates:
            kinds[gate["master"]] += 1
        self.lines.append("gates: %d" % len(self.gates))
        for master in sorted(kinds):
            self.lines.append("  %s %d" % (master, kinds[master]))
        for master in sorted(free):
            self.lines.append("spares %s: %d, %d used" % (master, len(free[master]),
                                                         sum(1 for spare in taken if masters.get(spare) == master)))
        if short:
            for master in sorted(short):
                self.lines.append("short of spares: %s %d" % (master, short[master]))
            print("\n".join(self.lines))
            sys.exit("eco_map: the change needs more spares than the layout has")
        self.taken = taken

    def position_of(self, reference):
        kind, name = reference
        if kind == "qn":
            return self.places[self.flops[name]]
        if kind == "new":
            for gate in self.gates:
                if gate["output"] == reference and gate.get("spare"):
                    return self.places[gate["spare"]]
            return None
        driver = self.start.driver.get(name)
        if driver is None or driver[0] == "port":
            return None
        return self.places.get(driver[0])

    def cone_of(self, reference):
        """The patch gates behind a net, as ids."""
        by_output = {gate["output"]: gate for gate in self.gates}
        found, stack = set(), [reference]
        while stack:
            gate = by_output.get(stack.pop())
            if gate is None or id(gate) in found:
                continue
            found.add(id(gate))
            stack.extend(gate["inputs"].values())
        return found

    def resolve(self, reference):
        kind, name = reference
        if kind == "qn":
            spare = self.flops[name]
            chain = self.start.instances[spare][1].get("QN")
            return ("old", chain) if chain else ("new", "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", name))
        return reference

    def write(self, edits_path, report_path):
        edits = ["# generated by flow/eco_map.py; do not edit"]
        for register, spare in sorted(self.flops.items()):
            qn = self.resolve(("qn", register))
            if qn[0] == "new":
                edits.append("eco_output %s QN %s" % (tcl(spare), tcl(qn[1])))
            self.lines.append("new register %s on spare %s at %.3f %.3f" % (register, spare, *self.places[spare]))
        for gate in self.gates:
            spare, pins = gate["spare"], gate["pins"]
            wanted_pins = list(gate["inputs"])
            mapping = pins if pins is not None else {pin: pin for pin in wanted_pins}
            for spare_pin, pin in sorted(mapping.items()):
                if pin is None:
                    continue
                kind, name = self.resolve(gate["inputs"][pin])
                edits.append("eco_input %s %s %s %s" % (tcl(spare), spare_pin, kind, tcl(name)))
            edits.append("eco_output %s %s %s" % (tcl(spare), output_pin(self.cells, self.spare_masters[spare]),
                                                 tcl(gate["output"][1])))
            readers = [other["spare"] + "/" + spare_pin for other in self.gates
                       for spare_pin, pin in sorted((other["pins"] or {p: p for p in other["inputs"]}).items())
                       if pin is not None and other["inputs"].get(pin) == gate["output"]]
            readers += [inst + "/" + pin for inst, pin, reference in self.rewires if reference == gate["output"]]
            readers += [self.flops[register] + "/D" for register, reference in self.new_d.items()
                        if reference == gate["output"]]
            self.lines.append("gate %s for %s on spare %s (%s) at %.3f %.3f drives %s to %s" % (
                gate["master"], gate["target"], spare, self.spare_masters[spare], *self.places[spare],
                gate["output"][1], ", ".join(readers)))
        for inst, pin, reference in self.rewires:
            kind, name = self.resolve(reference)
            edits.append("eco_input %s %s %s %s" % (tcl(inst), pin, kind, tcl(name)))
        for register, spare in sorted(self.flops.items()):
            kind, name = self.resolve(self.new_d[register])
            edits.append("eco_input %s D %s %s" % (tcl(spare), kind, tcl(name)))
        # the nets that still reach far are routed at double width
        for reference in sorted(self.long_nets):
            kind, name = self.resolve(reference)
            edits.append("eco_wide %s" % tcl(name))
        # a flop that a new register takes carries its name, which the
        # equivalence check pairs it by
        for register, spare in sorted(self.flops.items()):
            edits.append("eco_rename %s %s" % (tcl(spare), tcl(self.new_registers[register])))
            self.lines.append("renamed %s to %s" % (spare, self.new_registers[register]))
        with open(edits_path, "w") as handle:
            handle.write("\n".join(edits) + "\n")
        self.lines.append("spares used: %d" % (len(self.taken)))
        with open(report_path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        print("\n".join(self.lines))


def output_pin(cells, master):
    outputs = list(cells[master]["outputs"])
    if len(outputs) != 1:
        sys.exit("eco_map: %s has %d outputs" % (master, len(outputs)))
    return outputs[0]


def prefer(current, candidate, netlist):
    if current is None:
        return candidate
    # a net that a cell drives is taken before a port's, so port loads stay
    if netlist.driver.get(current[1], ("port",))[0] == "port" and netlist.driver.get(candidate[1], ("port",))[0] != "port":
        return candidate
    return current


def nearest(candidates, start, places, near):
    """Of the nets with one value, the one whose driver is nearest, a net of
    the right polarity before an inverted one, and a port's last."""
    def cost(candidate):
        driver = start.driver.get(candidate[1], ("port",))
        if driver[0] == "port" or near is None or driver[0] not in places:
            return (1, 0.0, candidate)
        distance = math.dist(places[driver[0]], near) + (INVERTER_UM if candidate[0] == "inverted" else 0)
        return (0, distance, candidate)
    return min(candidates, key=cost) if candidates else None


def leaf_of(net, simulation, start, start_registers, known, places=None, near=None):
    kind, detail = simulation.classify(net)
    if kind == "const":
        return ("net", net)
    if kind == "port":
        match = nearest([item for item in known.get(signature(simulation.value(net)), []) if item[0] == "net"],
                        start, places or {}, near)
        return match if match is not None else ("net", start.port_net[detail])
    if kind == "macro":
        name, pin = detail
        if name in start.instances:
            return ("net", start.instances[name][1][pin])
        return None
    if kind == "register":
        name, pin = detail
        old = start_registers.get(register_name(name))
        if old is None:
            return None
        return ("net", start.instances[old][1][pin])
    return nearest(known.get(signature(simulation.value(net)), []), start, places or {}, near)


def pins_in(netlist, gate):
    master, pins = netlist.instances[gate]
    return [pins[pin] for pin in netlist.cells[master]["inputs"] if pin in pins]


def read_def(path):
    places, masters, statuses = {}, {}, {}
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = clean(match.group(1))
                places[name] = (int(match.group(4)) / units, int(match.group(5)) / units)
                masters[name] = match.group(2)
                statuses[name] = match.group(3)
    return places, masters, statuses


def um(place):
    return place


def tcl(name):
    return "{%s}" % name


def quoted(source):
    return source[0], tcl(source[1])


if __name__ == "__main__":
    main()
