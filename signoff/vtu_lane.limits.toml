# Volumetric traversal unit, lane partition: limits from the specification

kind = "block"
kit  = "asap7"

# One lane at two pipes: twice the 38,000-cell estimate
cells = 76000

[limits]
# 1.5% of the block's 2.5% per rail, the rest at the top
ir_drop_pct = 1.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.5, fakeram7_128x64 = 2.0 }

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------- outline
# Frozen with the RTL: 168.156 x 140.940 um at 58% utilization

[[goal]]
figure = "die_area_um2"
max    = 23700
