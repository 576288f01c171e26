# ============================================================================
# mxu_tile.toml    Sign-off configuration of the tile top level
# ============================================================================

include = ["signoff/mxu_tile.limits.toml", "signoff/mxu_tile.bumps.toml"]
design  = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth/mxu_tile.v"
def   = "build/mxu_tile/final/mxu_tile.def"
gds   = "build/mxu_tile/final/mxu_tile.gds"

# ----------------------------------------------------------------------------
# Metal-only ECO on release 1.3
# ----------------------------------------------------------------------------

# The start is release 1.3's final top, rebuilt from its commit and checked
# against its recorded checksums. The change connects spares in metal alone.
# Every wiring layer below M8 carries the change's routes (the long leg of
# the set alone reaches M5 to M7); M8, M9 and their vias hold only power.
[frozen]
start  = "build/base/src/build/mxu_tile/final/mxu_tile.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V7", "V8", "M9", "V9", "Pad"]
except = ["spare_ring_node_core_flop1"]
reason = "the spare flop that becomes NONFINITE bit 2 leaves its tie for an ungated leaf of the core clock tree, which is the change's one clock tree edit"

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "bits 63 to 13 of a command are reserved and ignored, as the interface specification's command format states"

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
modes  = ["func"]
reason = "the core reset asserts asynchronously into its two-stage reset synchronizer, which releases it on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.u_stage1", "u_ring_reset_sync.u_stage2"]
modes  = ["func"]
reason = "the ring reset asserts asynchronously into its two-stage reset synchronizer, which releases it on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_toggle", "u_ring_node.ack_toggle", "u_ring_node.core_up", "u_ring_node.core_stopped", "u_ring_node.core_cleared", "u_ring_node.ring_up", "u_ring_node.ring_stopped", "u_ring_node.ring_cleared"]
reason = "request and acknowledge toggles and each side's reset state are single register outputs into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_index", "u_ring_node.request_write", "u_ring_node.request_data", "u_ring_node.core_read_hold"]
to     = ["u_ring_node.command_index", "u_ring_node.command_write", "u_ring_node.command_data", "u_ring_node.core_read_capture"]
reason = "request and response words are held stable while their toggle is in flight and captured only under the synchronized toggle"

[[crossing]]
scheme = "other"
from   = ["u_ring_node.request_data"]
to     = ["scan_out"]
modes  = ["func"]
reason = "a scan chain ends on a ring register; scan_out is read only in shift mode, where the ring logic runs on clk"
