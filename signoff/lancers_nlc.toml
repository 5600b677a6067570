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


# Bugs planted in the capture that waits for a training pair, each of which
# a bench run must catch.

[[fault]]
patch = "tests/cases/faults/bit_1_alone_starts.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/core_reset_keeps_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/plain_start_keeps_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/register_reset_ends_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/running_start_no_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/status_waiting_low.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/training_start_plain.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/wait_any_pair.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/wait_first_sample_only.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/wait_without_end.patch"
fails = "bench"

# Bugs planted in the clock gates of the memories, each of which a bench run
# must catch at the outputs.

[[fault]]
patch = "tests/cases/faults/bank_1_clock_on_bank_0_select.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bank_1_write_clock_when_active.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/capture_clock_without_staging.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/capture_clock_on_store.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/delay_clock_closes_early.patch"
fails = "bench"

# Bugs planted in the register port at its resets, each of which a bench run
# must catch.

[[fault]]
patch = "tests/cases/faults/register_port_clears_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/write_on_awready_alone.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/core_hold_without_core_rst_n.patch"
fails = "bench"
