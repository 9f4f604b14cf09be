# ============================================================================
# trial_route.tcl: global route of a placed stage, for congestion only
# ============================================================================

# The result is not saved. It shows, before the clock tree, whether the
# spine, the channels and the macro pin fields have room for their wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(TRIAL_ROUTE_REPORT) -allow_congestion -verbose
