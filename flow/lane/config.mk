# ============================================================================
# config.mk: flow settings of the lane partition
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = vtu_lane
export DESIGN_NICKNAME = vtu_lane

# Macros
# The SRAMs have a typical view only, which every corner reads.
MACRO_LIBS_SLOW    = $(MACRO_LIB_DIR)/fakeram_256x64.lib $(MACRO_LIB_DIR)/fakeram7_128x64.lib
MACRO_LIBS_FAST    = $(MACRO_LIBS_SLOW)
MACRO_LIBS_TYPICAL = $(MACRO_LIBS_SLOW)
export ADDITIONAL_LEFS += $(MACRO_LEF_DIR)/fakeram_256x64.lef $(MACRO_LEF_DIR)/fakeram7_128x64.lef

include $(FLOW_DIR)/common/asap7.mk

# Scan chains over the level's own flops
export SCAN_CHAINS = 0 1 2 3

# Floorplan
include $(FLOW_DIR)/lane/outline.mk
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/lane/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/lane/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# About 800 pins share some 100 um of the south edge, so they take every M5
# track instead of every second one.
export PLACE_PINS_ARGS      = -min_distance 1 -min_distance_in_tracks

# Power grid
export PDN_TCL = $(FLOW_DIR)/lane/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

include $(FLOW_DIR)/lane/place.mk
