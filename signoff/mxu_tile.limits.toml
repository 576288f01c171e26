# ============================================================================
# mxu_tile.limits.toml   Top-level limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 18000                     # ceiling: twice the 9,000-cell top estimate

[limits]
ir_drop_pct = 2.0                 # top share of the 3% rail budget

[timing]
max_slew_ns = 0.090               # data nets at SS; clock nets 60 ps in the SDC

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# ----------------------------------------------------------------------------
# Port budgets by interface
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["act_valid", "act_data*", "act_ready"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["cmd_valid", "cmd_data*", "cmd_ready"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["wgt_valid", "wgt_data*", "wgt_ready"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["res_valid", "res_data*", "res_ready"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift"]
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Layers, macro power, goals and outline
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64  = 1.5
fakeram_32x46   = 0.4
fakeram7_64x256 = 1.5

[[goal]]
figure = "bench_macs_per_cycle"
min    = 32.0

[[goal]]
figure = "bench_result_latency_cycles"
max    = 44

# Outline frozen with the RTL: 277.02 x 207.09 um, channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max    = 57369
