include = ["signoff/nlc_tile.limits.toml", "signoff/nlc_tile.common.toml"]
design = "designs/nlc_tile.json"

# bugs planted in the ring and phase clocks, each caught by a bench run

[[fault]]
patch = "tests/cases/faults/ring_clock_pointer_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ring_clock_stops_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/product_clock_phase_late.patch"
fails = "bench"
