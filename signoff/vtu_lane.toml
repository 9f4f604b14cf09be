# ============================================================================
# vtu_lane.toml: sign-off configuration of the lane partition
# ============================================================================

include = "signoff/vtu_lane.limits.toml"
design  = "designs/vtu_lane.json"

[files]
synth = "build/pnr_lane/synth/vtu_lane.v"
def   = "build/pnr_lane/results/asap7/vtu_lane/base/6_final.def"
gds   = "build/pnr_lane/results/asap7/vtu_lane/base/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/vtu_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/vtu_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------- ports
# Each lane port has half of the period outside the lane

[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = ["disp_data[315]"]
reason = "reserved bit of the dispatch word, which the top drives to 0 in both revisions"

# ---------------------------------------------------------------- coverage

[[coverage.exclude]]
module = "vtu_step_pipe"
text   = ["return sum[TIME_W] ? TIME_NEVER : sum[TIME_W-1:0];"]
reason = "no boundary time sum reaches 2^28: t_exit is at most 2^21 (512 cells at a major-axis delta of at most 2^12), a live axis starts below 2^25 and moves only while the ray is before t_exit, each delta is below 2^25, and a dead axis adds 0"
