include = ["signoff/lancers_nlc.limits.toml", "signoff/lancers_nlc.common.toml"]
design = "design.json"
patience = 4
# reg_clk is core_clk divided by two outside the block, rising with every
# other core_clk edge, so the two keep a fixed phase and are timed together.
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/flow/lancers_nlc/synth/lancers_nlc.v"
def = "build/flow/lancers_nlc/final/lancers_nlc.def"
gds = "build/flow/lancers_nlc/final/lancers_nlc.gds"

