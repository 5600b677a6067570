#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_PCT = 0.5

# units of each level, by the leading part of their cells' names
UNITS = {
    "nlc_tile": ["u_rf", "lanes", "u_accumulator", "u_act", "u_ctrl"],
    "lancers_nlc": ["u_clkrst", "u_regs", "u_feeder", "u_wseq", "u_delay", "u_collector", "u_capture"],
}
# Registers at the tile's own level are its port registers, the outputs by name.
OUTPUT_REGISTERS = re.compile(r"cor_\w+_q\b")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{text}' is not a finite number")
    return value


# sign-off run

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise CheckError(f"{path}: no header of instance, cell, internal, switching, leakage and total")
    instances = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}:{index}: {len(fields)} fields, not 6")
        name, cell = fields[:2]
        internal, switching, leakage, total = (number(field, f"{path}:{index}") for field in fields[2:])
        if min(internal, switching, leakage) < -1e-12:
            raise CheckError(f"{path}:{index}: negative power on {name}")
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise CheckError(f"{path}:{index}: {name} has parts that do not add up to its total")
        if name in instances:
            raise CheckError(f"{path}:{index}: {name} is listed twice")
        instances[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage}
    if not instances:
        raise CheckError(f"{path} lists no instance")
    return instances


def read_groups(path):
    groups = {}
    for kind, name in re.findall(r"^GROUP (\w+) (\S+)$", read_text(path), re.M):
        # the sign-off lets the clock group win over the sequential one
        if groups.get(name) != "clock":
            groups[name] = kind
    if not any(kind == "sequential" for kind in groups.values()):
        raise CheckError(f"{path} names no register")
    return groups


def read_activity(path):
    activity = {}
    text = read_text(path)
    for name, density, duty in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', text, re.M):
        activity[name.replace("\\", "")] = (number(density, path), number(duty, path))
    if not activity:
        raise CheckError(f"{path} sets no activity")
    return activity


def read_libraries(path):
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
    if not match:
        raise CheckError(f"{path} gives no Liberty files")
    return re.findall(r'"([^"]+)"', match[1])


def signoff_total(path):
    try:
        report = json.loads(read_text(path))
        value = report["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} gives no power_mw figure")
    return report.get("top") or report.get("name"), number(str(value), path)


def macro_constants(config):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    found, pending, seen = {}, [Path(config)], set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            data = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{path}: {error}")
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            found[master] = number(str(value), path)
        include = data.get("include", [])
        pending.extend(Path(name) for name in ([include] if isinstance(include, str) else include))
    return found


def read_pins(path):
    lines = read_text(path).splitlines()
    header = "instance\tpin\tdirection\tnet\tdensity\tduty\tslew_rise_ns\tslew_fall_ns"
    if not lines or lines[0] != header:
        raise CheckError(f"{path}: not a pin table of the timer")
    pins = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            raise CheckError(f"{path}:{index}: {len(fields)} fields, not 8")
        slews = None
        if fields[6] != "-":
            slews = (number(fields[6], f"{path}:{index}"), number(fields[7], f"{path}:{index}"))
        pins.append((fields[0], fields[1], fields[2], fields[3], slews))
    if not pins:
        raise CheckError(f"{path} lists no pin")
    return pins


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_group(text):
    """A Liberty group body as a list of (name, arguments, body or value)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append((name, None, value))
                continue
            if tokens[position] != "(":
                raise CheckError(f"Liberty: unexpected '{tokens[position]}' after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                items.append((name, arguments, body()))
                position += 1
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append((name, arguments, None))
        return items

    return body()


def children(items, kind):
    return [item for item in items if item[0] == kind]


def attribute(items, name, default=None):
    for item in items:
        if item[0] == name and item[1] is None:
            return item[2]
    return default


class Library:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        first = re.search(r"^\s*cell\s*\(", self.text, re.M)
        header = self.text[:first.start() if first else len(self.text)]
        scale = {"ps": 1e-12, "ns": 1e-9, "ff": 1e-15, "pf": 1e-12, "mv": 1e-3, "v": 1.0}
        time = re.search(r'time_unit\s*:\s*"?1(\w+)"?', header)
        cap = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", header)
        volt = re.search(r'voltage_unit\s*:\s*"?1(\w+)"?', header)
        if not (time and cap and volt) or not {time[1].lower(), cap[1].lower(), volt[1].lower()} <= scale.keys():
            raise CheckError(f"{path}: no time, capacitance or voltage unit")
        self.time_s = scale[time[1].lower()]
        # internal energy tables are in capacitance times voltage squared
        self.energy_j = scale[cap[1].lower()] * scale[volt[1].lower()] ** 2
        self.templates = {}
        for template in re.finditer(r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", header):
            self.templates[template[1]] = re.search(r"variable_1\s*:\s*(\w+)", template[2])
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            match = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), self.text, re.M)
            if not match:
                self.cells[name] = None
                return None
            depth, end = 1, match.end()
            while depth:
                brace = re.compile(r"[{}]").search(self.text, end)
                if not brace:
                    raise CheckError(f"{self.path}: cell {name} is not closed")
                depth += 1 if brace[0] == "{" else -1
                end = brace.end()
            self.cells[name] = parse_group(self.text[match.end():end - 1])
        return self.cells[name]

    def energy(self, table, slew_s):
        """Energy in J of one rise_power or fall_power table at an input slew."""
        if table is None:
            return 0.0
        arguments, items = table[1], table[2]
        values = [float(value) for text in children(items, "values") for part in text[1] for value in part.split(",") if value.strip()]
        index = [float(value) for text in children(items, "index_1") for part in text[1] for value in part.split(",") if value.strip()]
        if arguments and arguments[0] != "scalar":
            variable = self.templates.get(arguments[0])
            if not variable or variable[1] != "input_transition_time":
                raise CheckError(f"{self.path}: power table {arguments[0]} is not indexed by input transition")
        if len(values) == 1:
            return values[0] * self.energy_j
        if len(index) != len(values) or len(index) < 2:
            raise CheckError(f"{self.path}: a power table of {len(values)} values on {len(index)} slews")
        # linear, and extrapolated past the ends as the timer does
        slew = slew_s / self.time_s
        upper = next((at for at in range(1, len(index)) if slew <= index[at]), len(index) - 1)
        lower = upper - 1
        fraction = (slew - index[lower]) / (index[upper] - index[lower])
        return (values[lower] + fraction * (values[upper] - values[lower])) * self.energy_j


class WhenParser:
    """Probability of a Liberty 'when' expression, with its pins taken as independent."""

    def __init__(self, text, duty):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&|+^]|[01]", text)
        self.position = 0
        self.duty = duty
        self.text = text

    def parse(self):
        value = self.either()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot read the condition '{self.text}'")
        return value

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def either(self):
        value = self.exclusive()
        while self.peek() in ("+", "|"):
            self.position += 1
            other = self.exclusive()
            value = value + other - value * other
        return value

    def exclusive(self):
        value = self.both()
        while self.peek() == "^":
            self.position += 1
            other = self.both()
            value = value * (1 - other) + other * (1 - value)
        return value

    def both(self):
        value = self.single()
        while self.peek() not in (None, ")", "+", "|", "^"):
            if self.peek() in ("*", "&"):
                self.position += 1
            value *= self.single()
        return value

    def single(self):
        token = self.peek()
        if token is None:
            raise CheckError(f"cannot read the condition '{self.text}'")
        self.position += 1
        if token == "!":
            value = 1 - self.single()
        elif token == "(":
            value = self.either()
            if self.peek() != ")":
                raise CheckError(f"cannot read the condition '{self.text}'")
            self.position += 1
        elif token in ("0", "1"):
            value = float(token)
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            value = self.duty(token)
        else:
            raise CheckError(f"cannot read the condition '{self.text}'")
        while self.peek() == "'":
            self.position += 1
            value = 1 - value
        return value


class Registers:
    """Internal power of a register's clock pin, from Liberty, activity and slews."""

    def __init__(self, library_paths, activity):
        self.paths = library_paths
        self.libraries = {}
        self.activity = activity

    def find(self, cell):
        for path in self.paths:
            if path not in self.libraries:
                if not Path(path).exists():
                    raise CheckError(f"Liberty file {path} is missing")
                self.libraries[path] = Library(path)
            items = self.libraries[path].cell(cell)
            if items is not None:
                return self.libraries[path], items
        raise CheckError(f"no Liberty file of the run holds the cell {cell}")

    def clock_pin_watts(self, instance, cell, slews):
        library, items = self.find(cell)
        clock_pins = [pin for pin in children(items, "pin") if attribute(pin[2], "clock") == "true"]
        if len(clock_pins) != 1:
            raise CheckError(f"{cell} has {len(clock_pins)} clock pins, not one")
        pin_name, pin_items = clock_pins[0][1][0], clock_pins[0][2]
        if pin_name not in slews:
            raise CheckError(f"the timer gave no slew at {instance}/{pin_name}")
        key = f"{instance}.{pin_name}"
        if key not in self.activity:
            raise CheckError(f"the activity file gives no toggle rate at {key}")
        density = self.activity[key][0]

        def duty(pin):
            name = f"{instance}.{pin}"
            if name not in self.activity:
                raise CheckError(f"the activity file gives no state of {name}")
            return self.activity[name][1]

        rise_slew, fall_slew = (slew * 1e-9 for slew in slews[pin_name])
        watts = 0.0
        for group in children(pin_items, "internal_power"):
            body = group[2]
            rise = next(iter(children(body, "rise_power")), None)
            fall = next(iter(children(body, "fall_power")), None)
            energy = (library.energy(rise, rise_slew) + library.energy(fall, fall_slew)) / 2
            when = attribute(body, "when")
            weight = WhenParser(when, duty).parse() if when else 1.0
            watts += energy * weight * density
        return pin_name, density, watts


# cells without a unit name

def place_unnamed(names, unit_of, pins, registers):
    """Each unnamed cell's share of units, from the named cells its output cone
    reaches, else from those that reach it."""
    drivers, loads, inputs, outputs = {}, defaultdict(list), defaultdict(list), defaultdict(list)
    for instance, pin, direction, net, _ in pins:
        if direction == "output":
            drivers[net] = instance
            outputs[instance].append(net)
        elif direction == "input":
            loads[net].append(instance)
            inputs[instance].append(net)
    successors = {name: [load for net in outputs[name] for load in loads[net]] for name in names}
    predecessors = {name: [drivers[net] for net in inputs[name] if net in drivers] for name in names}

    # named cells as bits, so that the cones are joined by a plain or
    bit = {name: 1 << index for index, name in enumerate(sorted(unit_of))}
    masks = defaultdict(int)
    for name, unit in unit_of.items():
        masks[unit] |= bit[name]

    def cones(neighbours):
        reached = {}
        for start in names:
            if start in reached:
                continue
            # A loop through unnamed cells is cut where it closes.
            reached[start] = None
            stack = [(start, iter(neighbours[start]))]
            while stack:
                node, rest = stack[-1]
                for neighbour in rest:
                    if neighbour in names and neighbour not in registers and neighbour not in reached:
                        reached[neighbour] = None
                        stack.append((neighbour, iter(neighbours[neighbour])))
                        break
                else:
                    stack.pop()
                    value = 0
                    for neighbour in neighbours[node]:
                        if neighbour in bit:
                            value |= bit[neighbour]
                        elif reached.get(neighbour):
                            value |= reached[neighbour]
                    reached[node] = value
        return reached

    forward, backward = cones(successors), cones(predecessors)
    shares = {}
    for name in names:
        reached = forward[name] or backward[name]
        count = {unit: (reached & mask).bit_count() for unit, mask in masks.items()}
        total = sum(count.values())
        shares[name] = {unit: value / total for unit, value in count.items() if value} if total else {"unplaced": 1.0}
    return shares


def unit_by_name(level, name, registers):
    for unit in UNITS.get(level, []):
        if name.startswith((unit + ".", unit + "[", f"spare_{unit}_")):
            return unit
    if level == "nlc_tile" and name in registers and "." not in name:
        return "output registers" if OUTPUT_REGISTERS.match(name) else "input registers"
    return None


# report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder of one level (build/signoff/NAME)")
    parser.add_argument("--pins", required=True, help="the timer's pin table of the same run")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened block and its own sign-off run folder")
    args = parser.parse_args()
    run = Path(args.run)

    level, total_mw = signoff_total(run / "report.json")
    instances = read_instances(run / "power" / "instances.tsv")
    groups = read_groups(run / "power" / "clocks.log")
    activity = read_activity(run / "activity" / "activity.tcl")
    libraries = read_libraries(run / "power" / "power.tcl")
    pins = read_pins(args.pins)
    constants = macro_constants(args.config)
    blocks = {}
    for given in args.block:
        cell, _, folder = given.partition("=")
        if not folder:
            raise CheckError(f"--block {given} is not CELL=RUN")
        blocks[cell] = signoff_total(Path(folder) / "report.json")[1]

    macro_cells = set()
    for path in sorted((run / "power").glob("macro*.lib")):
        macro_cells.update(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', read_text(path), re.M))
    pinned = {pin[0] for pin in pins}
    missing = [name for name, row in instances.items() if name not in pinned and row["internal"] + row["switching"] + row["leakage"] > 0]
    if missing:
        raise CheckError(f"{len(missing)} instances with power are not in the pin table, such as {missing[0]}: it is of another run")
    for name in groups:
        if name not in instances:
            raise CheckError(f"{name} of the clock groups is not in instances.tsv")

    slews = defaultdict(dict)
    for instance, pin, _, _, slew in pins:
        if slew:
            slews[instance][pin] = slew

    # kinds
    registers = Registers(libraries, activity)
    kinds = defaultdict(float)
    clock_pins = {}
    flop_count = 0
    for name, row in instances.items():
        dynamic = row["internal"] + row["switching"]
        kinds["leakage"] += row["leakage"]
        cell = row["cell"]
        if cell in blocks:
            if dynamic + row["leakage"] > 0:
                raise CheckError(f"the block {name} has power of its own in instances.tsv")
            kinds["tiles, own sign-off"] += blocks[cell] / 1e3
        elif cell in macro_cells:
            kinds["memories, Liberty"] += dynamic
            if cell in constants:
                kinds["memories, macro_mw"] += constants[cell] / 1e3
        elif groups.get(name) == "clock":
            kinds["clock tree"] += dynamic
        elif groups.get(name) == "sequential":
            pin, density, watts = registers.clock_pin_watts(name, cell, slews[name])
            if watts > row["internal"] * 1.001 + 1e-12:
                raise CheckError(f"{name}: clock pin {watts * 1e6:.3f} uW over the flop's internal {row['internal'] * 1e6:.3f} uW")
            clock_pins[name] = (watts, density)
            flop_count += 1
            kinds["flops, clock pin"] += watts
            kinds["flops, data"] += dynamic - watts
        else:
            kinds["combinational"] += dynamic
    for cell in constants:
        if cell not in {row["cell"] for row in instances.values()}:
            raise CheckError(f"power.macro_mw names {cell}, which the layout does not hold")

    order = ["clock tree", "flops, clock pin", "flops, data", "combinational", "memories, Liberty",
             "memories, macro_mw", "tiles, own sign-off", "leakage"]
    print(f"{level}: power by kind, TT, workload (mW)")
    for kind in order:
        if kind in kinds:
            print(f"  {kind:<22} {kinds[kind] * 1e3:9.3f}  {100 * kinds[kind] * 1e3 / total_mw:5.1f}%")
    summed = sum(kinds.values()) * 1e3
    print(f"  {'sum':<22} {summed:9.3f}")
    print(f"  {'sign-off total':<22} {total_mw:9.3f}")
    if clock_pins:
        cycles = sum(density / 2 for _, density in clock_pins.values())
        print(f"  {flop_count} flops, {cycles / flop_count / 1e9:.3f} G clock cycles/s on average, "
              f"{kinds['flops, clock pin'] / cycles * 1e15:.3f} fJ per flop and clock cycle")

    # units
    unit_of = {}
    for name in instances:
        if groups.get(name) == "clock" or instances[name]["cell"] in blocks:
            continue
        unit = unit_by_name(level, name, set(clock_pins))
        if unit:
            unit_of[name] = unit
    unnamed = {name for name, row in instances.items()
               if name not in unit_of and groups.get(name) != "clock" and row["cell"] not in blocks
               and row["cell"] not in macro_cells and row["internal"] + row["switching"] + row["leakage"] > 0}
    shares = place_unnamed(unnamed, unit_of, pins, set(clock_pins))
    units = defaultdict(float)
    flops = defaultdict(lambda: [0, 0.0])
    unplaced = 0
    for name, row in instances.items():
        watts = row["internal"] + row["switching"] + row["leakage"]
        if row["cell"] in blocks:
            units["tiles, own sign-off"] += blocks[row["cell"]] / 1e3
        elif row["cell"] in macro_cells:
            units[f"macro {name}"] += watts + constants.get(row["cell"], 0.0) / 1e3
        elif groups.get(name) == "clock":
            units["clock tree"] += watts
        elif name in unit_of:
            units[unit_of[name]] += watts
            if name in clock_pins:
                flops[unit_of[name]][0] += 1
                flops[unit_of[name]][1] += clock_pins[name][0]
        elif name in shares:
            for unit, share in shares[name].items():
                units[unit] += watts * share
            unplaced += "unplaced" in shares[name]
            if name in clock_pins:
                flops["unplaced"][0] += 1
                flops["unplaced"][1] += clock_pins[name][0]
        else:
            units["unplaced"] += watts
    placed = sum(instances[name]["internal"] + instances[name]["switching"] + instances[name]["leakage"]
                 for name in shares if "unplaced" not in shares[name])
    print(f"{level}: power by unit, leakage included (mW), and the flops' clock pins within it")
    listed = UNITS.get(level, []) + ["input registers", "output registers"]
    for unit in listed + sorted(unit for unit in units if unit not in listed):
        if unit in units:
            count, pins_watts = flops.get(unit, (0, 0.0))
            print(f"  {unit:<32} {units[unit] * 1e3:9.3f}  {100 * units[unit] * 1e3 / total_mw:5.1f}%"
                  + (f"  {count:5d} flops {pins_watts * 1e3:7.3f}" if count else ""))
    print(f"  {'sum':<32} {sum(units.values()) * 1e3:9.3f}")
    print(f"  unnamed cells placed by their registers: {len(shares) - unplaced}, {placed * 1e3:.3f} mW; unplaced: {unplaced}")

    failed = False
    for label, value in (("kinds", summed), ("units", sum(units.values()) * 1e3)):
        gap = 100 * (value - total_mw) / total_mw
        if abs(gap) > TOLERANCE_PCT:
            print(f"FAIL the {label} add up to {value:.3f} mW, {gap:+.2f}% off the sign-off's {total_mw:.3f} mW")
            failed = True
    if kinds["flops, data"] < 0:
        print(f"FAIL the flops' clock pins take more than the flops' power")
        failed = True
    if failed:
        return 1
    print(f"power_breakdown: {level} adds up to its sign-off total within {TOLERANCE_PCT}%")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
