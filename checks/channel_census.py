#!/usr/bin/env python3
import argparse
import collections
import re
import sys

ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
HORIZONTAL = {"M2", "M4", "M6"}
KINDS = ("memory_clock", "clock", "broadcast", "tile_pin", "rest")


def fail(message):
    sys.exit(f"channel_census: {message}")


def read_lef(paths):
    directions = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, sizes


def statements(path, section):
    """Each statement of a DEF section as one list of words."""
    inside = False
    words = []
    with open(path) as def_file:
        for line in def_file:
            line_words = line.split()
            if not inside:
                inside = bool(line_words) and line_words[0] == section
                continue
            if line_words[:2] == ["END", section]:
                return
            words.extend(line_words)
            if line_words and line_words[-1] == ";":
                yield words
                words = []
    fail(f"{path} has no whole {section} section")


def read_def(path):
    units = None
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if not units:
        fail(f"{path} gives no distance units")

    components = {}
    for words in statements(path, "COMPONENTS"):
        place = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / units, int(words[at + 3]) / units, words[at + 5])
        components[words[1].replace("\\", "")] = (words[2], place)

    ports = {}
    for words in statements(path, "PINS"):
        if "DIRECTION" in words:
            ports[("PIN", words[1].replace("\\", ""))] = words[words.index("DIRECTION") + 1]

    nets = {}
    for words in statements(path, "NETS"):
        pins = []
        at = 2
        while at + 3 < len(words) and words[at] == "(":
            pins.append((words[at + 1].replace("\\", ""), words[at + 2]))
            at += 4
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        nets[words[1].replace("\\", "")] = (pins, use)
    if not components or not nets:
        fail(f"{path} holds no components or no nets")
    return units, components, ports, nets


def read_guides(path, units):
    guides = collections.defaultdict(list)
    name = None
    with open(path) as guide_file:
        for number, line in enumerate(guide_file, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if name is None:
                    fail(f"{path}:{number}: boxes without a net")
            elif words == [")"]:
                name = None
            elif len(words) == 1:
                name = words[0].replace("\\", "")
            elif len(words) == 5 and name is not None:
                box = tuple(int(word) / units for word in words[:4])
                guides[name].append((*box, words[4]))
            else:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not guides:
        fail(f"{path} holds no guides")
    return guides


def unit(inst):
    if not inst:
        return "-"
    if inst == "PIN" or "." in inst:
        return inst.split(".")[0]
    return re.sub(r"(_?\d+_?)+$", "", inst) or "unnamed"


def register(inst):
    """A register's name without its bit and the synthesis suffix."""
    return re.sub(r"\[.*", "", inst.split("$")[0]) if "." in inst else unit(inst)


class Netlist:
    def __init__(self, components, ports, nets, directions):
        self.components = components
        self.nets = nets
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        self.pins_of = collections.defaultdict(list)
        for name, (pins, _) in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = name
                if inst == "PIN":
                    output = ports.get((inst, pin)) != "OUTPUT"
                else:
                    if inst not in components:
                        fail(f"net {name} names an unknown instance {inst}")
                    master = components[inst][0]
                    if (master, pin) not in directions:
                        fail(f"no direction for pin {pin} of {master}")
                    output = directions[(master, pin)] == "OUTPUT"
                    self.pins_of[inst].append((pin, output))
                if output:
                    self.driver[name] = (inst, pin)
                else:
                    self.loads[name].append((inst, pin))

    def master(self, inst):
        return self.components[inst][0] if inst != "PIN" else "PIN"

    def repeater(self, inst):
        return self.master(inst).startswith(("BUF", "HB", "INV", "CKINV"))

    def source(self, name):
        """The driver behind any repeaters."""
        seen = set()
        while name in self.driver and name not in seen:
            seen.add(name)
            inst, _ = self.driver[name]
            if inst == "PIN" or not self.repeater(inst):
                return inst
            inputs = [pin for pin, output in self.pins_of[inst] if not output]
            name = self.net_of.get((inst, inputs[0])) if inputs else None
        return None

    def reach(self, name):
        """The loads after any repeaters."""
        found = []
        todo = [name]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst != "PIN" and self.repeater(inst):
                    todo.extend(self.net_of[(inst, out)] for out, output in self.pins_of[inst] if output)
                else:
                    found.append((inst, pin))
        return found


def classify(netlist):
    """Kind, source and load units of every net."""
    memory_gates = set()
    for name in netlist.nets:
        inst, pin = netlist.driver.get(name, ("PIN", None))
        if inst != "PIN" and netlist.master(inst).startswith("ICG") and pin == "GCLK":
            if any(netlist.master(load).startswith("fake") for load, _ in netlist.reach(name)):
                memory_gates.add(inst)

    kinds = {}
    for name, (pins, use) in netlist.nets.items():
        source = netlist.source(name) or ""
        loads = netlist.reach(name)
        on_gate = any(inst in memory_gates and pin == "CLK" for inst, pin in pins)
        on_tile = any(netlist.master(inst) == "nlc_tile" for inst, _ in pins)
        to_tile = any(netlist.master(inst) == "nlc_tile" for inst, _ in loads)
        if on_gate or source in memory_gates:
            kind = "memory_clock"
        elif use == "CLOCK" or name.startswith("clknet_"):
            kind = "clock"
        elif to_tile and source.startswith(("u_feeder.", "u_wseq.")):
            kind = "broadcast"
        elif on_tile or to_tile:
            kind = "tile_pin"
        else:
            kind = "rest"
        kinds[name] = (kind, source, " ".join(sorted({unit(inst) for inst, _ in loads})))
    return kinds, memory_gates


def channel(components, sizes):
    """Top of the south row to the bottom of the north row, which is mirrored."""
    height = sizes["nlc_tile"][1]
    north = [place[1] for master, place in components.values()
             if master == "nlc_tile" and place and place[2] in ("MX", "FS")]
    south = [place[1] + height for master, place in components.values()
             if master == "nlc_tile" and place and place[2] in ("N", "R0")]
    if len(north) != 4 or len(south) != 4:
        fail(f"expected two rows of four tiles, found {len(north)} and {len(south)}")
    return max(south), min(north)


def wire_in_window(box, layer, window, gcell):
    """A guide's wire inside the window, from gcell center to gcell center."""
    x0, y0, x1, y1 = box
    left, bottom, right, top = window
    if layer in HORIZONTAL:
        if not bottom <= (y0 + y1) / 2 <= top:
            return 0.0
        return max(0.0, min(x1 - gcell / 2, right) - max(x0 + gcell / 2, left))
    if not left <= (x0 + x1) / 2 <= right:
        return 0.0
    return max(0.0, min(y1 - gcell / 2, top) - max(y0 + gcell / 2, bottom))


def main():
    parser = argparse.ArgumentParser(description="nets of the global routes through the center channel, by kind")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--x", nargs=2, type=float, default=(170.0, 230.0), help="window across the die, um")
    parser.add_argument("--cut", type=float, action="append", default=[],
                        help="horizontal wires that cross x = CUT in the channel, by kind and source")
    parser.add_argument("--routes", type=int, default=12, help="rows of sources and loads shown")
    parser.add_argument("--list", action="store_true", help="every net in the window")
    args = parser.parse_args()

    directions, sizes = read_lef(args.lef)
    if "nlc_tile" not in sizes:
        fail("no LEF gives nlc_tile")
    units, components, ports, nets = read_def(args.def_file)
    guides = read_guides(args.guide, units)
    unknown = [name for name in guides if name not in nets]
    if unknown:
        fail(f"{len(unknown)} guided nets are not in the DEF, {unknown[0]} first")
    netlist = Netlist(components, ports, nets, directions)
    kinds, memory_gates = classify(netlist)
    if len(memory_gates) != 4:
        print(f"channel_census: {len(memory_gates)} memory gates found")

    bottom, top = channel(components, sizes)
    window = (args.x[0], bottom, args.x[1], top)
    gcell = min(box[2] - box[0] for boxes in guides.values() for box in boxes)

    count = collections.Counter()
    length = collections.Counter()
    by_layer = collections.Counter()
    route_count = collections.Counter()
    route_length = collections.Counter()
    listed = []
    for name, boxes in guides.items():
        wires = [(layer, wire_in_window(box[:4], layer, window, gcell))
                 for *box, layer in boxes if layer in ROUTING_LAYERS]
        if not any(value > 0 for _, value in wires):
            continue
        kind, source, loads = kinds[name]
        total = sum(value for _, value in wires)
        count[kind] += 1
        length[kind] += total
        for layer, value in wires:
            by_layer[(kind, layer)] += value
        route = (kind, unit(source), loads)
        route_count[route] += 1
        route_length[route] += total
        listed.append((kind, total, name))
    if not listed:
        fail("no net runs through the window")

    print(f"window x {window[0]:.2f} to {window[2]:.2f} um, y {window[1]:.2f} to {window[3]:.2f} um, "
          f"gcell {gcell:.2f} um")
    print("memory gates: " + " ".join(sorted(memory_gates)))
    print()
    print(f"{'kind':<14} {'nets':>6} {'um':>9}  " + " ".join(f"{layer:>7}" for layer in ROUTING_LAYERS))
    for kind in KINDS:
        print(f"{kind:<14} {count[kind]:>6} {length[kind]:>9.1f}  "
              + " ".join(f"{by_layer[(kind, layer)]:>7.1f}" for layer in ROUTING_LAYERS))
    print(f"{'total':<14} {sum(count.values()):>6} {sum(length.values()):>9.1f}  "
          + " ".join(f"{sum(by_layer[(kind, layer)] for kind in KINDS):>7.1f}" for layer in ROUTING_LAYERS))

    print()
    print(f"{'kind':<14} {'nets':>6} {'um':>9}  source to loads")
    for route, value in route_length.most_common(args.routes):
        kind, source, loads = route
        print(f"{kind:<14} {route_count[route]:>6} {value:>9.1f}  {source} to {loads}")

    for cut in args.cut:
        crossings = collections.Counter()
        for name, boxes in guides.items():
            for x0, y0, x1, y1, layer in boxes:
                if layer in HORIZONTAL and bottom <= (y0 + y1) / 2 <= top \
                        and x0 + gcell / 2 < cut < x1 - gcell / 2:
                    kind, source, _ = kinds[name]
                    crossings[(kind, register(source))] += 1
        print()
        print(f"cut at x {cut:.2f} um: {sum(crossings.values())} horizontal wires")
        for (kind, source), value in crossings.most_common(args.routes):
            print(f"{kind:<14} {value:>6}  {source}")

    if args.list:
        print()
        for kind, total, name in sorted(listed, key=lambda item: (item[0], -item[1])):
            print(f"net {kind:<14} {total:8.1f} {name}")


if __name__ == "__main__":
    main()
