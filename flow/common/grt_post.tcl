# ============================================================================
# grt_post.tcl: slew and load repaired after the timing repairs
# ============================================================================

# Timing repair rebuffers without the margin of the design repair, and left
# inputs up to 8% over the slew limit in the routed lane (an INVx1 driving
# eight INVx4 of the scan enable tree). The design repair runs once more on
# the global route's parasitics, and the nets that it changed are routed
# again.
estimate_parasitics -global_routing
repair_design_helper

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
