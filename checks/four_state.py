#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

TOP_PORTS = [
    ("core_clk", "input", 1), ("reg_clk", "input", 1),
    ("core_rst_n", "input", 1), ("reg_rst_n", "input", 1),
    ("in_valid", "input", 1), ("in_train", "input", 2), ("in_data", "input", 64),
    ("out_valid", "output", 1), ("out_train", "output", 2), ("out_data", "output", 64),
    ("s_axi_awvalid", "input", 1), ("s_axi_awready", "output", 1), ("s_axi_awaddr", "input", 12),
    ("s_axi_wvalid", "input", 1), ("s_axi_wready", "output", 1), ("s_axi_wdata", "input", 32),
    ("s_axi_wstrb", "input", 4), ("s_axi_bvalid", "output", 1), ("s_axi_bready", "input", 1),
    ("s_axi_bresp", "output", 2), ("s_axi_arvalid", "input", 1), ("s_axi_arready", "output", 1),
    ("s_axi_araddr", "input", 12), ("s_axi_rvalid", "output", 1), ("s_axi_rready", "input", 1),
    ("s_axi_rdata", "output", 32), ("s_axi_rresp", "output", 2),
    ("scan_en", "input", 1), ("test_mode", "input", 1),
    ("scan_in", "input", 20), ("scan_out", "output", 20),
]

TILE_PORTS = [
    ("core_clk", "input", 1), ("core_rst_n", "input", 1), ("tile_id", "input", 3),
    ("smp_valid", "input", 1), ("smp_data", "input", 64), ("wgt_slot", "input", 3),
    ("wgt_word", "input", 128), ("cfg_switch", "input", 1), ("cfg_pwl_we", "input", 1),
    ("cfg_pwl_addr", "input", 4), ("cfg_pwl_data", "input", 24), ("cfg_shift_hidden", "input", 4),
    ("cfg_shift_act", "input", 5), ("cfg_shift_out", "input", 4),
    ("cor_valid", "output", 1), ("cor_data", "output", 32),
    ("scan_en", "input", 1), ("test_mode", "input", 1),
    ("scan_in", "input", 2), ("scan_out", "output", 2),
]

# outputs that must be known from the release of the resets on
CHECKED = {
    "lancers_nlc": ["out_valid", "out_train", "out_data", "s_axi_awready", "s_axi_wready",
                    "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
                    "s_axi_rresp", "s_axi_rdata"],
    "nlc_tile": ["cor_valid"],
}

# traffic after the release, so that unknown state reaches the outputs
TRAFFIC = {
    "lancers_nlc": [
        "in_valid = cycle % 5 != 3;",
        "in_data = {cycle[15:0] * 16'd40503, cycle[15:0] * 16'd3719, cycle[15:0] ^ 16'h5a5a, ~cycle[15:0]};",
    ],
    "nlc_tile": [
        "smp_valid = cycle % 5 != 3;",
        "smp_data = {cycle[15:0] * 16'd40503, cycle[15:0] * 16'd3719, cycle[15:0] ^ 16'h5a5a, ~cycle[15:0]};",
        "wgt_slot = cycle[2:0];",
        "wgt_word = {8{cycle[15:0] * 16'd2654}};",
    ],
}

RESET_CYCLES = 8
# the core clock's period, from the design's description
with open("design.json") as design:
    PERIOD_PS = round(json.load(design)["clocks"][0]["period_ns"] * 1000)


class CheckError(Exception):
    pass


def write_bench(path, level, cycles):
    ports = TOP_PORTS if level == "lancers_nlc" else TILE_PORTS
    lines = ["`timescale 1ns / 1ps", "", "module four_state_tb;", ""]
    for name, direction, width in ports:
        kind = "logic" if direction == "input" else "wire"
        bus = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {bus}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines += ["", f"  {level} dut (", connections, "  );", "", "  int unknown [string];", "  logic [31:0] cycle;", ""]

    lines.append("  task automatic check(input int n);")
    for name in CHECKED[level]:
        lines += [
            f"    if ($isunknown({name})) begin",
            f"      if (unknown[\"{name}\"] == 0) $display(\"unknown {name} %b in cycle %0d\", {name}, n);",
            f"      unknown[\"{name}\"]++;",
            "    end",
        ]
    lines += ["  endtask", "", "  initial begin"]

    for name, direction, width in ports:
        if direction == "input":
            lines.append(f"    {name} = '0;")
    if level == "lancers_nlc":
        lines += ["    s_axi_bready = 1'b1;", "    s_axi_rready = 1'b1;"]
    for name in CHECKED[level]:
        lines.append(f"    unknown[\"{name}\"] = 0;")

    clock_edge = "core_clk = 1'b1; reg_clk = ~reg_clk;" if level == "lancers_nlc" else "core_clk = 1'b1;"
    low = PERIOD_PS - PERIOD_PS // 2
    lines += [
        "    fork",
        f"      forever begin #{low / 1000}; {clock_edge} #{PERIOD_PS // 2 / 1000}; core_clk = 1'b0; end",
        "    join_none",
        "",
        "    // inputs change on the falling edge, where the outputs are read",
        f"    for (int n = 0; n < {RESET_CYCLES + cycles}; n++) begin",
        "      @(negedge core_clk);",
        "      cycle = n;",
        f"      if (n >= {RESET_CYCLES}) check(n);",
        f"      if (n == {RESET_CYCLES}) begin",
        "        core_rst_n = 1'b1;",
    ]
    if level == "lancers_nlc":
        lines.append("        reg_rst_n = 1'b1;")
    lines.append("      end")
    lines.append(f"      if (n >= {RESET_CYCLES}) begin")
    lines += [f"        {statement}" for statement in TRAFFIC[level]]
    lines += [
        "      end",
        "    end",
        "",
    ]
    for name in CHECKED[level]:
        lines.append(f"    $display(\"output {name}: %0d unknown cycles\", unknown[\"{name}\"]);")
    lines += ["    $display(\"four state done\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(CHECKED), required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--cycles", type=int, default=256)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    simulate = os.environ.get("SIMULATE")
    if not simulate:
        raise CheckError("SIMULATE is not set")
    for path in args.files:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "four_state_tb.sv")
    write_bench(bench, args.level, args.cycles)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([bench] + [os.path.abspath(path) for path in args.files]) + "\n")

    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(simulate.format(top="four_state_tb", files=files)),
                                stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    if status != 0:
        print("\n".join(text.splitlines()[-15:]))
        raise CheckError(f"the simulator stopped with {status} (log {log_path})")
    if "four state done" not in text:
        raise CheckError(f"the bench did not finish (log {log_path})")

    failed = 0
    for name in CHECKED[args.level]:
        result = re.search(rf"^output {name}: (\d+) unknown cycles$", text, re.MULTILINE)
        if not result:
            raise CheckError(f"no result for {name} in {log_path}")
        if int(result.group(1)):
            failed += 1
            first = re.search(rf"^unknown {name} .*$", text, re.MULTILINE)
            print(f"FAIL {name} unknown in {result.group(1)} of {args.cycles} cycles after reset"
                  + (f" (first: {first.group()})" if first else ""))
    if failed:
        print(f"four_state {args.level}: {failed} outputs unknown after reset")
        return 1
    print(f"four_state {args.level}: {len(CHECKED[args.level])} outputs known for {args.cycles} cycles after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
