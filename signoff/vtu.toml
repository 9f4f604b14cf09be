# ============================================================================
# vtu.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/vtu.limits.toml"
design  = "design.json"

# The lane's views: views_final from the routed lane, views from the placed one
[vars]
lane_views = "views_final"

[files]
synth = "build/pnr_top/synth/vtu.v"
def   = "build/pnr_top/results/asap7/vtu/base/6_final.def"
gds   = "build/pnr_top/results/asap7/vtu/base/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/vtu.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/vtu.sdc"]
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
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# The lane's own whole run, which the levels check reads
[[macro]]
name   = "vtu_lane"
report = "build/signoff/vtu_lane/report.json"
lef    = "build/pnr_lane/$lane_views/vtu_lane.lef"
gds    = "build/pnr_lane/$lane_views/vtu_lane.gds"
lib    = { slow = "build/pnr_lane/$lane_views/vtu_lane_slow.lib", typical = "build/pnr_lane/$lane_views/vtu_lane_typical.lib", fast = "build/pnr_lane/$lane_views/vtu_lane_fast.lib" }

# ---------------------------------------------------------------- power
# Each lane draws the power of the lane's own workload run in release run R4
# (runs/signoff.csv). An --only run gives a hardened block no power unless
# it is named here, and the IR sum fails when the top's macro power is not
# eight times that of the lane's latest run.

[power]
macro_mw = { vtu_lane = 57.765 }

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
