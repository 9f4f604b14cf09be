# Volumetric traversal unit, top level: limits from the specification

kind = "block"
kit  = "asap7"

# Top's own logic, lanes excluded: twice the 26,000-cell estimate
cells = 52000

[limits]
# 2.5% per rail for the block, 1.0% of it at the top and 1.5% inside a lane
ir_drop_pct = 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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

# ---------------------------------------------------------------- channels
# Each channel's figure holds for its forward signals and its reverse handshake

[[timing.port]]
name      = "ray_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name      = "result_*"
modes     = ["func"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]

# ---------------------------------------------------------------- throughput
# Steps of all pipes per 1,000 cycles in the sustained workload: 16,000 at peak

[[goal]]
figure = "bench_steps_per_kcycle"
min    = 12000

# ---------------------------------------------------------------- outline
# Frozen with the RTL: die 723.816 x 363.420 um, lanes at 58% utilization

[[goal]]
figure = "die_area_um2"
max    = 263050
