# ============================================================================
# mxu_strip.toml   Sign-off configuration of the strip partition
# ============================================================================

include = "signoff/mxu_strip.limits.toml"
design  = "designs/mxu_strip.json"

[files]
synth = "build/mxu_strip/synth/mxu_strip.v"
def   = "build/mxu_strip/final/mxu_strip.def"
gds   = "build/mxu_strip/final/mxu_strip.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mxu_strip.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxu_strip.sdc"]

# ----------------------------------------------------------------------------
# Macros: the strip's own, and the top's for the bench around it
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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Port budgets derived from the top floorplan
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["act_in_*", "act_out_*"]
input_ns  = [0.040, 0.650]
output_ns = [-0.037, 0.650]

[[timing.port]]
name     = ["wgt_load_*"]
input_ns = [0.025, 0.500]

[[timing.port]]
name     = ["seq_start", "seq_bank", "seq_blocks*", "seq_drain", "rst_n"]
input_ns = [0.025, 0.600]

[[timing.port]]
name      = ["drain_data*"]
output_ns = [0.0, 0.500]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["seq_blocks[4]", "test_mode"]
reason = "the strip counts blocks from seq_blocks - 1, which fits in four bits for every legal count of 1 to 16; test_mode is in the partition's test port set but the strip holds no reset synchronizer or clock mux to use it"
