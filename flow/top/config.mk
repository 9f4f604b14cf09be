# ============================================================================
# config.mk: flow settings of the top level
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = vtu
export DESIGN_NICKNAME = vtu

# Lanes
# The lane's abstract and timing views come from the lane's own run. The
# fast and typical views are copies whose library is renamed, so that every
# corner loads its own.
MACRO_LIBS_SLOW    = $(LANE_VIEWS)/vtu_lane_slow.lib
MACRO_LIBS_FAST    = $(LANE_VIEWS)/vtu_lane_fast.lib
MACRO_LIBS_TYPICAL = $(LANE_VIEWS)/vtu_lane_typical.lib
export ADDITIONAL_LEFS += $(LANE_VIEWS)/vtu_lane.lef

include $(FLOW_DIR)/common/asap7.mk

# Scan chains over the level's own flops
export SCAN_CHAINS = 32 33 34 35

# Floorplan
include $(FLOW_DIR)/top/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/top/lanes.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/top/pins.tcl
export SOUTH_PINS          = $(FLOW_DIR)/top/south_pins.txt

# Power grid
export PDN_TCL = $(FLOW_DIR)/top/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

include $(FLOW_DIR)/top/place.mk

# Final stage
# The routed lane's GDS is merged into the top's. The SRAMs inside it have
# none, which the platform allows (GDS_ALLOW_EMPTY).
export ADDITIONAL_GDS       += $(wildcard $(LANE_VIEWS)/vtu_lane.gds)
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/top/final_rc.tcl
