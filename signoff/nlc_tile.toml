include = "signoff/nlc_tile.limits.toml"
design = "designs/nlc_tile.json"

[files]
synth = "build/flow/nlc_tile/synth/nlc_tile.v"
def = "build/flow/nlc_tile/final/nlc_tile.def"
gds = "build/flow/nlc_tile/final/nlc_tile.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"
