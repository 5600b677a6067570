# nlc_tile: the tile of lancers-nlc, hardened once and placed eight times

kind = "block"
kit = "asap7"

# estimate 27,000 cells; ceiling at twice that
cells = 54000

[limits]
# static drop is shared between the levels: 0.3% in the tile, 1.7% at the top
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# speed grade of release 2.0: 1.125 GHz (888.9 ps, rounded down)
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze
# The routed tile of the first full pass held 2,259 um2 of cells and taps,
# which at 58% utilization asks for 3,895 um2 of core. The die of that core
# on the tile's 1.728 um and 4.32 um grids is 53.568 x 77.760 um.

[[goal]]
figure = "die_area_um2"
max = 4166

# power recovery of release 2.1: workload power at TT at least 8% under
# release 2.0's 6.004 mW (run release-08)

[[goal]]
figure = "power_mw"
max = 5.52
