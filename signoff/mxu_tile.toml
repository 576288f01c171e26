# ============================================================================
# mxu_tile.toml    Sign-off configuration of the tile top level
# ============================================================================

include = "signoff/mxu_tile.limits.toml"
design  = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth/mxu_tile.v"
def   = "build/mxu_tile/final/mxu_tile.def"
gds   = "build/mxu_tile/final/mxu_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mxu_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxu_tile.sdc"]

# ----------------------------------------------------------------------------
# Macros: the tile's SRAMs and the hardened strip
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/sram/fakeram7_64x21.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/sram/fakeram_32x46.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "mxu_strip"
lef  = "build/mxu_strip/final/mxu_strip.lef"
gds  = "build/mxu_strip/final/mxu_strip.gds"
lib  = { slow = "build/mxu_strip/final/mxu_strip.ss.lib", typical = "build/mxu_strip/final/mxu_strip.tt.lib", fast = "build/mxu_strip/final/mxu_strip.ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
