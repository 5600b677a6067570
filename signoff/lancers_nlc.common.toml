# the top's supplies, modes, macros and scan, shared by the frozen design and
# its metal-only change

[power]
# The memories' own draw, which their Liberty leaves out.
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_64x64 = 0.9
# The bumps: VDD and VSS each on a 50 um pitch, fed at three points along
# each M9 strap under a 16 um pad. Written by flow/lancers_nlc/bumps.tcl
# (the floorplan's POST_PDN hook, into power_sources.toml beside the
# floorplan) for the 300.672 x 200.880 um die, with VDD columns from x = 20 um.
sources.VDD = [
  ["M9", 15.080, 19.000],
  ["M9", 15.080, 25.000],
  ["M9", 15.080, 31.000],
  ["M9", 23.080, 19.000],
  ["M9", 23.080, 25.000],
  ["M9", 23.080, 31.000],
  ["M9", 15.080, 69.000],
  ["M9", 15.080, 75.000],
  ["M9", 15.080, 81.000],
  ["M9", 23.080, 69.000],
  ["M9", 23.080, 75.000],
  ["M9", 23.080, 81.000],
  ["M9", 15.080, 119.000],
  ["M9", 15.080, 125.000],
  ["M9", 15.080, 131.000],
  ["M9", 23.080, 119.000],
  ["M9", 23.080, 125.000],
  ["M9", 23.080, 131.000],
  ["M9", 15.080, 169.000],
  ["M9", 15.080, 175.000],
  ["M9", 15.080, 181.000],
  ["M9", 23.080, 169.000],
  ["M9", 23.080, 175.000],
  ["M9", 23.080, 181.000],
  ["M9", 63.080, 19.000],
  ["M9", 63.080, 25.000],
  ["M9", 63.080, 31.000],
  ["M9", 71.080, 19.000],
  ["M9", 71.080, 25.000],
  ["M9", 71.080, 31.000],
  ["M9", 63.080, 69.000],
  ["M9", 63.080, 75.000],
  ["M9", 63.080, 81.000],
  ["M9", 71.080, 69.000],
  ["M9", 71.080, 75.000],
  ["M9", 71.080, 81.000],
  ["M9", 63.080, 119.000],
  ["M9", 63.080, 125.000],
  ["M9", 63.080, 131.000],
  ["M9", 71.080, 119.000],
  ["M9", 71.080, 125.000],
  ["M9", 71.080, 131.000],
  ["M9", 63.080, 169.000],
  ["M9", 63.080, 175.000],
  ["M9", 63.080, 181.000],
  ["M9", 71.080, 169.000],
  ["M9", 71.080, 175.000],
  ["M9", 71.080, 181.000],
  ["M9", 119.080, 19.000],
  ["M9", 119.080, 25.000],
  ["M9", 119.080, 31.000],
  ["M9", 127.080, 19.000],
  ["M9", 127.080, 25.000],
  ["M9", 127.080, 31.000],
  ["M9", 119.080, 69.000],
  ["M9", 119.080, 75.000],
  ["M9", 119.080, 81.000],
  ["M9", 127.080, 69.000],
  ["M9", 127.080, 75.000],
  ["M9", 127.080, 81.000],
  ["M9", 119.080, 119.000],
  ["M9", 119.080, 125.000],
  ["M9", 119.080, 131.000],
  ["M9", 127.080, 119.000],
  ["M9", 127.080, 125.000],
  ["M9", 127.080, 131.000],
  ["M9", 119.080, 169.000],
  ["M9", 119.080, 175.000],
  ["M9", 119.080, 181.000],
  ["M9", 127.080, 169.000],
  ["M9", 127.080, 175.000],
  ["M9", 127.080, 181.000],
  ["M9", 167.080, 19.000],
  ["M9", 167.080, 25.000],
  ["M9", 167.080, 31.000],
  ["M9", 175.080, 19.000],
  ["M9", 175.080, 25.000],
  ["M9", 175.080, 31.000],
  ["M9", 167.080, 69.000],
  ["M9", 167.080, 75.000],
  ["M9", 167.080, 81.000],
  ["M9", 175.080, 69.000],
  ["M9", 175.080, 75.000],
  ["M9", 175.080, 81.000],
  ["M9", 167.080, 119.000],
  ["M9", 167.080, 125.000],
  ["M9", 167.080, 131.000],
  ["M9", 175.080, 119.000],
  ["M9", 175.080, 125.000],
  ["M9", 175.080, 131.000],
  ["M9", 167.080, 169.000],
  ["M9", 167.080, 175.000],
  ["M9", 167.080, 181.000],
  ["M9", 175.080, 169.000],
  ["M9", 175.080, 175.000],
  ["M9", 175.080, 181.000],
  ["M9", 215.080, 19.000],
  ["M9", 215.080, 25.000],
  ["M9", 215.080, 31.000],
  ["M9", 223.080, 19.000],
  ["M9", 223.080, 25.000],
  ["M9", 223.080, 31.000],
  ["M9", 215.080, 69.000],
  ["M9", 215.080, 75.000],
  ["M9", 215.080, 81.000],
  ["M9", 223.080, 69.000],
  ["M9", 223.080, 75.000],
  ["M9", 223.080, 81.000],
  ["M9", 215.080, 119.000],
  ["M9", 215.080, 125.000],
  ["M9", 215.080, 131.000],
  ["M9", 223.080, 119.000],
  ["M9", 223.080, 125.000],
  ["M9", 223.080, 131.000],
  ["M9", 215.080, 169.000],
  ["M9", 215.080, 175.000],
  ["M9", 215.080, 181.000],
  ["M9", 223.080, 169.000],
  ["M9", 223.080, 175.000],
  ["M9", 223.080, 181.000],
  ["M9", 263.080, 19.000],
  ["M9", 263.080, 25.000],
  ["M9", 263.080, 31.000],
  ["M9", 271.080, 19.000],
  ["M9", 271.080, 25.000],
  ["M9", 271.080, 31.000],
  ["M9", 263.080, 69.000],
  ["M9", 263.080, 75.000],
  ["M9", 263.080, 81.000],
  ["M9", 271.080, 69.000],
  ["M9", 271.080, 75.000],
  ["M9", 271.080, 81.000],
  ["M9", 263.080, 119.000],
  ["M9", 263.080, 125.000],
  ["M9", 263.080, 131.000],
  ["M9", 271.080, 119.000],
  ["M9", 271.080, 125.000],
  ["M9", 271.080, 131.000],
  ["M9", 263.080, 169.000],
  ["M9", 263.080, 175.000],
  ["M9", 263.080, 181.000],
  ["M9", 271.080, 169.000],
  ["M9", 271.080, 175.000],
  ["M9", 271.080, 181.000],
]
sources.VSS = [
  ["M9", 43.080, 44.000],
  ["M9", 43.080, 50.000],
  ["M9", 43.080, 56.000],
  ["M9", 51.080, 44.000],
  ["M9", 51.080, 50.000],
  ["M9", 51.080, 56.000],
  ["M9", 43.080, 94.000],
  ["M9", 43.080, 100.000],
  ["M9", 43.080, 106.000],
  ["M9", 51.080, 94.000],
  ["M9", 51.080, 100.000],
  ["M9", 51.080, 106.000],
  ["M9", 43.080, 144.000],
  ["M9", 43.080, 150.000],
  ["M9", 43.080, 156.000],
  ["M9", 51.080, 144.000],
  ["M9", 51.080, 150.000],
  ["M9", 51.080, 156.000],
  ["M9", 107.080, 44.000],
  ["M9", 107.080, 50.000],
  ["M9", 107.080, 56.000],
  ["M9", 99.080, 44.000],
  ["M9", 99.080, 50.000],
  ["M9", 99.080, 56.000],
  ["M9", 107.080, 94.000],
  ["M9", 107.080, 100.000],
  ["M9", 107.080, 106.000],
  ["M9", 99.080, 94.000],
  ["M9", 99.080, 100.000],
  ["M9", 99.080, 106.000],
  ["M9", 107.080, 144.000],
  ["M9", 107.080, 150.000],
  ["M9", 107.080, 156.000],
  ["M9", 99.080, 144.000],
  ["M9", 99.080, 150.000],
  ["M9", 99.080, 156.000],
  ["M9", 147.080, 44.000],
  ["M9", 147.080, 50.000],
  ["M9", 147.080, 56.000],
  ["M9", 155.080, 44.000],
  ["M9", 155.080, 50.000],
  ["M9", 155.080, 56.000],
  ["M9", 147.080, 94.000],
  ["M9", 147.080, 100.000],
  ["M9", 147.080, 106.000],
  ["M9", 155.080, 94.000],
  ["M9", 155.080, 100.000],
  ["M9", 155.080, 106.000],
  ["M9", 147.080, 144.000],
  ["M9", 147.080, 150.000],
  ["M9", 147.080, 156.000],
  ["M9", 155.080, 144.000],
  ["M9", 155.080, 150.000],
  ["M9", 155.080, 156.000],
  ["M9", 195.080, 44.000],
  ["M9", 195.080, 50.000],
  ["M9", 195.080, 56.000],
  ["M9", 203.080, 44.000],
  ["M9", 203.080, 50.000],
  ["M9", 203.080, 56.000],
  ["M9", 195.080, 94.000],
  ["M9", 195.080, 100.000],
  ["M9", 195.080, 106.000],
  ["M9", 203.080, 94.000],
  ["M9", 203.080, 100.000],
  ["M9", 203.080, 106.000],
  ["M9", 195.080, 144.000],
  ["M9", 195.080, 150.000],
  ["M9", 195.080, 156.000],
  ["M9", 203.080, 144.000],
  ["M9", 203.080, 150.000],
  ["M9", 203.080, 156.000],
  ["M9", 243.080, 44.000],
  ["M9", 243.080, 50.000],
  ["M9", 243.080, 56.000],
  ["M9", 251.080, 44.000],
  ["M9", 251.080, 50.000],
  ["M9", 251.080, 56.000],
  ["M9", 243.080, 94.000],
  ["M9", 243.080, 100.000],
  ["M9", 243.080, 106.000],
  ["M9", 251.080, 94.000],
  ["M9", 251.080, 100.000],
  ["M9", 251.080, 106.000],
  ["M9", 243.080, 144.000],
  ["M9", 243.080, 150.000],
  ["M9", 243.080, 156.000],
  ["M9", 251.080, 144.000],
  ["M9", 251.080, 150.000],
  ["M9", 251.080, 156.000],
]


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
