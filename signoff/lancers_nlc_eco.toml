include = ["signoff/lancers_nlc.limits.toml", "signoff/lancers_nlc.common.toml"]
name = "lancers_nlc-eco"
design = "build/eco/design.json"
patience = 4
# reg_clk is core_clk divided by two outside the block, rising with every
# other core_clk edge, so the two keep a fixed phase and are timed together.
related_clocks = [["core_clk", "reg_clk"]]

# The layout is the frozen top's, changed in metal alone: the spares that the
# change takes are wired in and only the nets it touched are routed again.
# The netlist it is compared with is the full synthesis of the changed RTL.
[files]
synth = "build/eco/synth/lancers_nlc.v"
def = "build/eco/final/lancers_nlc.def"
gds = "build/eco/final/lancers_nlc.gds"

[frozen]
start = "build/flow/lancers_nlc/final/lancers_nlc.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
except = ["spare_u_feeder_1", "spare_u_regs_1"]
reason = "a metal-only change on the routed top of release 1.2, which the flow repeats from the frozen sources; the two spare flops that the change takes are renamed to the registers they hold (u_capture.capture_waiting, u_regs.capture_train), so that the equivalence check pairs them, and so appear as removed under their spare names, in the same places"

# Bugs planted in the changed capture, each of which a bench run must catch.
# The patches are those of tests/cases/faults in the changed sources, moved
# to the copy that make patches (make eco-sources).

[[fault]]
patch = "build/eco/faults/bit_1_alone_starts.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/core_reset_keeps_wait.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/plain_start_keeps_wait.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/register_reset_ends_wait.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/running_start_no_wait.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/status_waiting_low.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/training_start_plain.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/wait_any_pair.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/wait_first_sample_only.patch"
fails = "bench"

[[fault]]
patch = "build/eco/faults/wait_without_end.patch"
fails = "bench"
