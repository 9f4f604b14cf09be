# ============================================================================
# grt_post.tcl: design and setup repair on the global route
# ============================================================================

# The design repair, setup repair and the design repair again, since timing
# repair rebuffers without the margin of the design repair (it left an
# INVx1 driving eight INVx4 of the scan enable tree 8% over the slew limit in
# the routed lane).
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup only, on the global route's parasitics
estimate_parasitics -global_routing
repair_timing_helper -setup

# The flow's mode holds scan_en by case analysis, which hides the scan
# enable tree from the slew repair, while sign-off reads slews on it in
# every mode. The tree is repaired with scan_en free, and the SDC is then
# read again.
unset_case_analysis [get_ports scan_en]
repair_design_helper
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_metrics 5 "global route after design repair"
