# ============================================================================
# asap7.mk: kit settings shared by both levels
# ============================================================================

export PLATFORM     = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Corners
MACRO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS_SLOW)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS_TYPICAL)
export ADDITIONAL_LIBS  += $(MACRO_LIBS_SLOW)

# Repair margins
# Hold repair keeps 10 ps in hand, since hold inside a lane reads a few ps
# worse in flat timing than in the lane alone.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100

# Slew and load are repaired with 20% in hand, since the extracted wires of
# the routed lane gave slews up to 5% over the limit that repair had met.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Rows and taps
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL      = $(FLOW_DIR)/common/tapcell.tcl

# Scan
# Flops are swapped after the floorplan and stitched after the first global
# placement. Each level names the chains that run over its own flops.
export POST_FLOORPLAN_TCL            = $(FLOW_DIR)/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_BAND                     = 2.16

# Clock tree
# The tree is built without repair. The post-tree hook reads the SDC again
# with the tree built, so that port budgets count from the mean register
# arrival, and repairs then. SDC_FILE is unset by that step, hence the copy.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/common/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/cts_post.tcl
export CTS_SDC_FILE           = $(SDC_FILE)
export CTS_GATE_BUFFER        = BUFx4_ASAP7_75t_L
export CTS_SRAM_LEAF_BUFFER   = BUFx16f_ASAP7_75t_R

# The tree is built on estimates that follow the extraction rules, and its
# port registers are judged on a trial global route (runs/top_routed.rst,
# section 9). The hook stops when one lies further from the mean arrival
# than the sign-off limit, 5% of the period, less a margin in ps. On T31
# and T32 the routed and extracted port registers lay within 4 ps of the
# trial route's figures.
export CTS_ESTIMATE_TCL       = $(FLOW_DIR)/../tools/hooks/estimates.tcl
export CTS_PORT_MARGIN        = 5
export CTS_PORT_BUFFER        = BUFx2_ASAP7_75t_R
# Scan chains reordered by clock leaf after the tree (1) or kept in the
# order of placement (0); see flow/README.rst, section 10
export CTS_SCAN_BY_LEAF       = 0

# Global route
# The SDC is read again on the parasitics of a first global route, and slew
# and load are repaired once more after the timing repairs.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/common/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/grt_post.tcl

# Repair of the routed design
# Setup aims 15 ps past zero. After a repair of the routed top of T21 that
# aimed at 10, sign-off read port paths up to 13.5 ps worse than the flow,
# since its extracted clock reaches the mean register about 17 ps later.
# Hold keeps HOLD_SLACK_MARGIN, and slew and load SLEW_MARGIN and CAP_MARGIN.
# A round is a repair, a detailed route and an extraction, and three leave
# one in hand over the two that the top of T21 kept.
export ECO_SETUP_MARGIN = 15
export ECO_ROUNDS       = 3
