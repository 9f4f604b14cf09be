# ============================================================================
# vtu_final.toml: sign-off of the final revision's top level
# ============================================================================

include = "signoff/vtu.limits.toml"
design  = "build/final/designs/vtu.json"

# The final lane's views: views_final from the routed lane, views from the placed one
[vars]
lane_views = "views_final"

[files]
synth = "build/final/pnr_top/synth/vtu.v"
def   = "build/final/pnr_top/results/asap7/vtu/base/6_final.def"
gds   = "build/final/pnr_top/results/asap7/vtu/base/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["build/final/src/constraints/vtu.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["build/final/src/constraints/vtu.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------- ports
# The locked entries cover the four channels in func; these add the rest

[[timing.port]]
name      = "rst_n"
input_pct = [0, 50]

[[timing.port]]
name      = "scan_en"
input_pct = [0, 50]

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name      = "ray_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "req_*"
modes     = ["shift"]
input_ns  = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name      = "fill_*"
modes     = ["shift"]
input_ns  = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name      = "result_*"
modes     = ["shift"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x64"
model = ["build/final/src/sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/final/src/sim/fakeram7_128x64.v"]

# The final lane's own whole run gives each copy its power
[[macro]]
name   = "vtu_lane"
report = "build/signoff/vtu_lane_final/report.json"
lef    = "build/final/pnr_lane/$lane_views/vtu_lane.lef"
gds    = "build/final/pnr_lane/$lane_views/vtu_lane.gds"
lib    = { slow = "build/final/pnr_lane/$lane_views/vtu_lane_slow.lib", typical = "build/final/pnr_lane/$lane_views/vtu_lane_typical.lib", fast = "build/final/pnr_lane/$lane_views/vtu_lane_fast.lib" }

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------- coverage

[[coverage.exclude]]
module = "vtu_step_pipe"
text   = ["return sum[TIME_W] ? TIME_NEVER : sum[TIME_W-1:0];"]
reason = "no boundary time sum reaches 2^28: t_exit is at most 2^21 (512 cells at a major-axis delta of at most 2^12), a live axis starts below 2^25 and moves only while the ray is before t_exit, each delta is below 2^25, and a dead axis adds 0"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = ["fill_tag[7]"]
reason = "reserved bit of the fill tag, which echoes the 7-bit request tag with bit 7 at 0"

# ---------------------------------------------------------------- frozen
# The final revision is laid out again inside the base's routed top

[frozen]
start = "build/pnr_top/results/asap7/vtu/base/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------- early exit
# Design Specification, section 9.3: 5 cycles against the limit of 7. The
# stepping pipes' final assertion prints the figure at the end of every
# bench run that measures it (final revision RTL only; synthesis removes its
# register), and make final-early-exit holds it equal to the figure of the
# bench's probes.

[[goal]]
figure = "bench_early_exit_cycles"
max    = 7
