include = "signoff/lancers_nlc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/lancers_nlc/synth/lancers_nlc.v"
def = "build/flow/lancers_nlc/final/lancers_nlc.def"
gds = "build/flow/lancers_nlc/final/lancers_nlc.gds"

[[mode]]
name = "func"
sdc = ["constraints/lancers_nlc/func.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/lancers_nlc/bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lancers_nlc/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "nlc_tile"
lef = "build/flow/nlc_tile/views/nlc_tile.lef"
gds = "build/flow/nlc_tile/views/nlc_tile.gds"
lib = { slow = "build/flow/nlc_tile/views/nlc_tile_slow.lib", fast = "build/flow/nlc_tile/views/nlc_tile_fast.lib", typical = "build/flow/nlc_tile/views/nlc_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"
