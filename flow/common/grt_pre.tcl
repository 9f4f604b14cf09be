# ============================================================================
# grt_pre.tcl: port budgets read again on routed clock wires
# ============================================================================

# The clock wires of the global route are slower than their estimate at the
# tree (about 110 ps at the top's registers), so the register nearest the
# mean arrival is no longer the one that the SDC of the tree named. A first
# global route gives the parasitics, and the SDC is read again on them before
# the repairs. The stage then routes once more from the start.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "grt: mean register arrival %.1f ps at the slow corner" [mean_clock_arrival clk slow]]

# The same estimate spreads the register arrivals by about 100 ps, where the
# extracted tree spreads them by 44, so hold repair here would buffer paths
# that meet hold once routed (29,349 hold buffers in the top of T17). The
# stage's own repairs are skipped, hold stays as the tree stage repaired it,
# and grt_post.tcl repairs setup, slew and load.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
