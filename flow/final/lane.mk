# ============================================================================
# lane.mk: final revision's lane inside the base's routed outline
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../lane/config.mk

# Floorplan
# Macros, their halos and keep-outs, and every pin stand where the base
# revision's routed lane has them. The pins are fixed before the flow's pin
# placer runs, which then has none left to place.
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/final/lane_macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/final/lane_pins.tcl
