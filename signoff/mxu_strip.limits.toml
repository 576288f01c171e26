# ============================================================================
# mxu_strip.limits.toml   Partition limits from the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 52000                     # ceiling: twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.0                 # partition share of the 3% rail budget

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

# ----------------------------------------------------------------------------
# Layers, macro power and outline
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 1.5
fakeram7_64x21  = 0.4

# Outline frozen with the RTL: 53.46 x 143.64 um at 48% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 7680
