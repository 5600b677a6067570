set ::so::libs [list "tests/cases/power_breakdown/run/power/cells.lib"]
