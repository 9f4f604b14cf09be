# ============================================================================
# vtu_lane_final.toml: sign-off of the final revision's lane
# ============================================================================

include = "signoff/vtu_lane.limits.toml"
design  = "build/final/designs/vtu_lane.json"

[files]
synth = "build/final/pnr_lane/synth/vtu_lane.v"
def   = "build/final/pnr_lane/results/asap7/vtu_lane/base/6_final.def"
gds   = "build/final/pnr_lane/results/asap7/vtu_lane/base/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["build/final/src/constraints/vtu_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["build/final/src/constraints/vtu_lane.sdc"]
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
model = ["build/final/src/sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/final/src/sim/fakeram7_128x64.v"]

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

# ---------------------------------------------------------------- frozen
# The final revision is laid out again inside the base's routed lane

[frozen]
start  = "build/pnr_lane/results/asap7/vtu_lane/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------- early exit
# Design Specification, section 9.3: 5 cycles against the limit of 7. The
# stepping pipes' final assertion prints the figure at the end of every
# bench run that measures it (final revision RTL only; synthesis removes its
# register), and make final-early-exit holds it equal to the figure of the
# bench's probes.

[[goal]]
figure = "bench_early_exit_cycles"
max    = 7
