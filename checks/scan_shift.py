#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

PATTERN = "0011" "0101" "1000" "0000" "0111" "1111"
PERIOD_NS = 10

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []

    def bits(self, name):
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Reader:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.items = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
            position = match.end()
            if match.lastgroup != "space":
                value = match.group()
                self.items.append(value[1:] if match.lastgroup == "escaped" else value)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise CheckError(f"{self.path}: unexpected end of file")
        value = self.items[self.index]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        value = self.take()
        if "'" in value:
            return [f"'{value}"]
        if self.peek() != "[":
            return module.bits(value)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path, modules):
    reader = Reader(path)
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        modules[module.name] = module
        while reader.take() != ";":
            pass
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire"):
                width = reader.range()
                while True:
                    name = reader.take()
                    if width:
                        module.width[name] = width
                    if word != "wire":
                        module.ports.append(name)
                        module.direction[name] = word
                    if reader.take() == ";":
                        break
            elif word == "assign":
                raise CheckError(f"{path}: {module.name} holds an assign, which this check does not follow")
            else:
                instance = Instance(word, reader.take())
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    instance.pins[pin] = reader.expression(module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
        reader.take("endmodule")


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match.group(2)):
                for word in re.split(r"[\s,]+", re.sub(r"\[[^\]]*\]", " ", declaration.group(1))):
                    if word in ("input", "inout"):
                        break
                    if word and word not in ("reg", "wire", "logic"):
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs


class Tracer:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.chains = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            if instance.master in self.modules:
                sub = self.modules[instance.master]
                outputs = {name for name in sub.ports if sub.direction[name] == "output"}
            elif instance.master in self.cell_outputs:
                outputs = self.cell_outputs[instance.master]
            else:
                raise CheckError(f"{module.name}: no model for {instance.master} ({instance.name})")
            for pin, nets in instance.pins.items():
                if pin not in outputs:
                    continue
                pin_bits = self.modules[instance.master].bits(pin) if instance.master in self.modules else [pin]
                for pin_bit, net in zip(pin_bits, nets):
                    drivers[net] = (instance, pin_bit)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, output):
        """Walks back from a scan output to the scan input that feeds it."""
        key = (module.name, output)
        if key in self.chains:
            return self.chains[key]
        drivers = self.driver_map(module)
        inputs = {bit for name in module.ports if module.direction[name] == "input" for bit in module.bits(name)}
        net = output
        flops = 0
        inversions = 0
        latches = 0
        steps = 0
        while net not in inputs:
            if net not in drivers:
                raise CheckError(f"{module.name}: chain at {output} stops at undriven net {net}")
            instance, pin = drivers[net]
            master = instance.master
            steps += 1
            if steps > len(module.instances):
                raise CheckError(f"{module.name}: chain at {output} runs in a loop")
            if master.startswith("SDFH"):
                flops += 1
                inversions += pin == "QN"
                net = instance.pins["SI"][0]
            elif master.startswith(("BUF", "HB")):
                net = instance.pins["A"][0]
            elif master.startswith(("INV", "CKINV")):
                inversions += 1
                net = instance.pins["A"][0]
            elif master.startswith(("DLL", "DHL")):
                latches += 1
                net = instance.pins["D"][0]
            elif master in self.modules and pin.startswith("scan_out"):
                sub = self.modules[master]
                start, sub_flops, sub_inversions, sub_latches = self.trace(sub, pin)
                flops += sub_flops
                inversions += sub_inversions
                latches += sub_latches
                port, bit = re.match(r"(\w+)\[(\d+)\]$", start).groups()
                nets = instance.pins[port]
                msb, lsb = sub.width[port]
                net = nets[msb - int(bit)] if msb >= lsb else nets[int(bit) - msb]
            else:
                raise CheckError(f"{module.name}: chain at {output} passes {master} {instance.name}, which it cannot follow")
        result = (net, flops, inversions % 2, latches)
        self.chains[key] = result
        return result


def write_bench(path, top, chains, clocks):
    scan_width = len(top.bits("scan_out"))
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    for name in top.ports:
        width = top.width.get(name)
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if top.direction[name] == "input" else "wire"
        lines.append(f"  {kind} {declaration}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in top.ports)
    lines += [f"  {top.name} dut (", connections, "  );", ""]

    lengths = ", ".join(str(chains[index][1]) for index in range(scan_width))
    inverts = ", ".join(str(chains[index][2]) for index in range(scan_width))
    pattern = "".join(reversed(PATTERN))
    longest = max(chain[1] for chain in chains.values())
    lines += [
        f"  localparam int Chains = {scan_width};",
        f"  localparam int Cycles = {longest + len(PATTERN)};",
        f"  localparam int PatternLength = {len(PATTERN)};",
        f"  localparam logic [PatternLength-1:0] Pattern = {len(PATTERN)}'b{pattern};",
        f"  localparam int Length [Chains] = '{{{lengths}}};",
        f"  localparam bit Inverts [Chains] = '{{{inverts}}};",
        "",
        "  int errors [Chains];",
        "  logic want;",
        "",
        "  initial begin",
    ]
    for name in top.ports:
        if top.direction[name] != "input":
            continue
        if name in clocks:
            value = "1'b0"
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    clock_edges = " ".join(f"{name} = ~{name};" for name in clocks)
    lines += [
        "    for (int c = 0; c < Chains; c++) errors[c] = 0;",
        "    fork",
        f"      forever #{PERIOD_NS / 2} begin {clock_edges} end",
        "    join_none",
        "",
        "    // the outputs are read and the inputs changed on the falling edge",
        "    for (int n = 0; n < Cycles; n++) begin",
        f"      #{PERIOD_NS};",
        "      for (int c = 0; c < Chains; c++) begin",
        "        if (n >= Length[c] && n - Length[c] < PatternLength) begin",
        "          want = Pattern[n - Length[c]] ^ Inverts[c];",
        "          if (scan_out[c] !== want) begin",
        "            if (errors[c] == 0)",
        "              $display(\"chain %0d: shift %0d expected %b got %b\", c, n, want, scan_out[c]);",
        "            errors[c]++;",
        "          end",
        "        end",
        "        scan_in[c] = n < PatternLength ? Pattern[n] : 1'b0;",
        "      end",
        "    end",
        "",
        "    for (int c = 0; c < Chains; c++)",
        "      if (errors[c] == 0) $display(\"chain %0d: ok\", c);",
        "      else $display(\"chain %0d: FAIL, %0d of %0d bits wrong\", c, errors[c], PatternLength);",
        "    $display(\"scan shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", default=[], help="cell and memory models")
    parser.add_argument("--clocks", default="core_clk reg_clk")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        raise CheckError("SIMULATE is not set")

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    if "scan_out" not in top.ports or "scan_in" not in top.ports:
        raise CheckError(f"{args.top} has no scan ports")

    tracer = Tracer(modules, read_cell_outputs(args.cells))
    chains = {}
    for index, output in enumerate(reversed(top.bits("scan_out"))):
        start, flops, inverts, latches = tracer.trace(top, output)
        expected = f"scan_in[{index}]"
        if start != expected:
            raise CheckError(f"chain {index} starts at {start}, not {expected}")
        if flops == 0:
            raise CheckError(f"chain {index} holds no flop")
        chains[index] = (start, flops, inverts, latches)
        print(f"chain {index}: {flops} flops, {latches} lockup latches, {'inverting' if inverts else 'not inverting'}")

    clocks = [name for name in args.clocks.split() if name in top.ports]
    if not clocks:
        raise CheckError(f"{args.top} has none of the clocks {args.clocks}")

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, top, chains, clocks)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([bench] + [os.path.abspath(path) for path in args.cells + args.netlist]) + "\n")

    command = simulate.format(top="scan_shift_tb", files=files)
    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    if status != 0:
        print("\n".join(text.splitlines()[-15:]))
        raise CheckError(f"the simulator stopped with {status} (log {log_path})")
    if "scan shift done" not in text:
        raise CheckError(f"the bench did not finish (log {log_path})")

    failed = 0
    for index in chains:
        result = re.search(rf"^chain {index}: (ok|FAIL.*)$", text, re.MULTILINE)
        if not result:
            raise CheckError(f"no result for chain {index} in {log_path}")
        if result.group(1) != "ok":
            failed += 1
            first = re.search(rf"^chain {index}: shift .*$", text, re.MULTILINE)
            print(f"FAIL chain {index}: {result.group(1)[6:]}" + (f" ({first.group()})" if first else ""))
    if failed:
        print(f"scan_shift {args.top}: {failed} of {len(chains)} chains failed")
        return 1
    print(f"scan_shift {args.top}: all {len(chains)} chains shift")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
