# nlc_tile: the tile of lancers-nlc, hardened once and placed eight times

kind = "block"
kit = "asap7"

# estimate 27,000 cells; ceiling at twice that
cells = 54000

[limits]
# static drop is shared between the levels: 0.4% in the tile, 1.6% at the top
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
