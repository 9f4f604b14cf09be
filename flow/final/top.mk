# ============================================================================
# top.mk: final revision's top inside the base's routed outline
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../top/config.mk

# Floorplan
# Lanes, channel blockages and every pin stand where the base revision's
# routed top has them.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/final/top_lanes.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/final/top_pins.tcl
