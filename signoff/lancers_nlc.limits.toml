# lancers_nlc: the top level, with eight nlc_tile instances and four SRAM macros

kind = "block"
kit = "asap7"

# estimate 14,000 cells of its own; ceiling at twice that
cells = 28000

[limits]
# static drop is shared between the levels: 1.7% at the top, 0.3% in the tile
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
# speed grade of release 2.0: core_clk at 1.125 GHz (888.9 ps, rounded
# down), reg_clk at half that rate

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bypass"]
period_ns = 1.776
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func", "bypass"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ports
# the budgets keep their absolute values, since they are set by the
# neighbours' clock-to-output and the wires across the die

[[timing.port]]
name = "s_axi_*"
modes = ["func", "bypass"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput and latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_symbols_per_kcycle"
min = 2000

[[goal]]
figure = "bench_max_latency_cycles"
max = 36

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline at RTL freeze
# Two rows of four tiles at 58% utilization, the center channel, the west and
# east strips of the memories and their logic, and 3:2: about 321.0 x 214.0 um
# before the grids, 321.408 x 213.840 um on them.

[[goal]]
figure = "die_area_um2"
max = 68900

# power recovery of release 2.1: workload power at TT, the tiles included,
# at least 10% under release 2.0's 78.899 mW (run release-08)

[[goal]]
figure = "power_mw"
max = 71.0
