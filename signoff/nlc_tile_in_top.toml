include = ["signoff/nlc_tile.limits.toml", "signoff/nlc_tile.common.toml"]
name = "nlc_tile-in-top"
design = "designs/nlc_tile_in_top.json"

# The tile where it stands: the same layout, judged by the top's bench through
# tile 0, with all eight copies exercised. The Makefile runs its function and
# power checks beside the tile's own run, into a folder of its own.

# the memories belong to the top; its bench needs their models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]
