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

# the tile's own budgets, from the top's measured arrivals: a broadcast or
# configuration input arrives up to 700 ps after the mean clock arrival, a
# scan input up to 500 ps, and an output is needed 530 ps before the next
# edge; inputs other than the scan inputs hold for 40 ps after the mean clock
# arrival, what the tile's input registers need, since the top drives them
# from its own registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.040, 0.500]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.040, 0.700]

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.040, 0.700]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.040, 0.700]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.040, 0.700]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.040, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"
