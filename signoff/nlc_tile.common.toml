[files]
synth = "build/flow/nlc_tile/synth/nlc_tile.v"
def = "build/flow/nlc_tile/final/nlc_tile.def"
gds = "build/flow/nlc_tile/final/nlc_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlc_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlc_tile/shift.sdc"]

# the tile's own budgets, from the top's measured arrivals: an input arrives
# up to 700 ps after the mean clock arrival and an output is needed 530 ps
# before the next edge, so the tile keeps the rest of the period (188 and
# 358 ps at 888 ps); inputs other than the scan inputs hold for 20 ps after
# the mean clock arrival, since the top drives them from its own registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.700]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"
