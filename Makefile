# ============================================================================
# Makefile: the lane and the top from synthesis to GDS
# ============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROOT)/tools/tools.mk

PYTHON ?= python3
BUILD  ?= $(ROOT)/build

# timed: level folder, stage, command
timed = start=$$(date +%s) && $(3) && echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/stage_times.txt

# figures: level folder, stage, metrics file of the flow, other options
figures = $(PYTHON) $(ROOT)/scripts/stage_figures.py --stage $(2) $(3) $(4) >> $(1)/figures.txt

.PHONY: all synth floorplan place check
all: place

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_SOURCES ?= $(call design_files,$(ROOT)/designs/vtu_lane.json)
TOP_SOURCES  ?= $(call design_files,$(ROOT)/design.json)
LANE_SDC     ?= constraints/vtu_lane.sdc
TOP_SDC      ?= constraints/vtu.sdc

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage runs again when the key of its inputs changes: the content of its
# files, its settings and the key of the stage before. Dates are not used,
# because a new checkout dates every file anew.
key = $(shell cd $(ROOT) && (cat $(1) && echo '$(2)') | sha1sum | cut -c1-16)

COMMON_FLOW = flow/common/asap7.mk flow/common/scan_swap.tcl flow/common/tapcell.tcl \
              flow/common/write_def.tcl
PLACE_FLOW  = flow/common/scan_stitch.tcl
CTS_FLOW    = flow/common/cts_pre.tcl flow/common/cts_post.tcl
ROUTE_FLOW  = scripts/stage_figures.py flow/common/grt_pre.tcl flow/common/grt_post.tcl
ECO_FLOW    = tools/hooks/route_eco.tcl
PORT_HOLD_FLOW = tools/hooks/port_hold.tcl scripts/flat_timing.tcl

# Global route passes on to detailed routing only with no overflow and a
# slow-corner WNS no worse than this, in ps
GRT_LIMITS ?= -25

SYNTH_SETTINGS = $(TOOL_VERSIONS) $(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_KEEP_MODULES)

# Flow settings and floorplan scripts of each level. Another revision built
# inside the same outlines names its own here and keeps the order.
LANE_CONFIG          ?= flow/lane/config.mk
LANE_FLOORPLAN_FILES ?= $(LANE_CONFIG) flow/lane/outline.mk flow/lane/macros.tcl flow/lane/pdn.tcl
LANE_PLACE_FILES     ?= flow/lane/place.mk flow/lane/pins.tcl
TOP_CONFIG           ?= flow/top/config.mk
TOP_FLOORPLAN_FILES  ?= $(TOP_CONFIG) flow/top/outline.mk flow/top/lanes.tcl flow/top/pins.tcl \
                        flow/top/south_pins.txt flow/top/pdn.tcl

LANE_SYNTH_KEY := $(call key,$(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))
LANE_FLOORPLAN_KEY := $(call key,$(COMMON_FLOW) $(LANE_FLOORPLAN_FILES),$(LANE_SYNTH_KEY) $(PNR_DONT_USE))
LANE_PLACE_KEY := $(call key,$(PLACE_FLOW) $(LANE_PLACE_FILES),$(LANE_FLOORPLAN_KEY))
LANE_VIEWS_KEY := $(call key,$(LANE_SDC),$(LANE_PLACE_KEY))
LANE_CTS_KEY   := $(call key,$(CTS_FLOW),$(LANE_PLACE_KEY))
LANE_GRT_KEY   := $(call key,$(ROUTE_FLOW),$(LANE_CTS_KEY))
LANE_ROUTE_KEY := $(call key,$(ROUTE_FLOW),$(LANE_GRT_KEY) $(GRT_LIMITS))
LANE_ECO_KEY   := $(call key,$(ECO_FLOW),$(LANE_ROUTE_KEY))
LANE_FINAL_KEY := $(call key,$(LANE_SDC),$(LANE_ECO_KEY))

# The top reads the placed lane's views, or the routed lane's with
# LANE_ABSTRACT = 6_final
LANE_ABSTRACT ?= 3_place
TOP_LANE_KEY  := $(if $(filter 6_final,$(LANE_ABSTRACT)),$(LANE_FINAL_KEY),$(LANE_VIEWS_KEY))

TOP_SYNTH_KEY := $(call key,$(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS) $(TOP_LANE_KEY))
TOP_FLOORPLAN_KEY := $(call key,$(COMMON_FLOW) $(TOP_FLOORPLAN_FILES),$(TOP_SYNTH_KEY) $(PNR_DONT_USE))
TOP_PLACE_KEY := $(call key,$(PLACE_FLOW) flow/top/place.mk,$(TOP_FLOORPLAN_KEY))
TOP_CTS_KEY   := $(call key,$(CTS_FLOW),$(TOP_PLACE_KEY))
TOP_GRT_KEY   := $(call key,$(ROUTE_FLOW),$(TOP_CTS_KEY))
TOP_ROUTE_KEY := $(call key,$(ROUTE_FLOW),$(TOP_GRT_KEY) $(GRT_LIMITS))
TOP_HOLD_KEY  := $(call key,$(PORT_HOLD_FLOW),$(TOP_ROUTE_KEY))
TOP_ECO_KEY   := $(call key,$(ECO_FLOW),$(TOP_HOLD_KEY))
TOP_FINAL_KEY := $(call key,flow/top/final_rc.tcl,$(TOP_ECO_KEY))

# ----------------------------------------------------------------------------
# Repair of the routed design
# ----------------------------------------------------------------------------

# route_eco: flow call of the level, its log folder, log, source design
# Setup, hold, slew and load are repaired on extracted parasitics of the
# routed design and the changed nets routed again. The hook reads the route
# stage's own 5_3_fillcell.odb, or the top's 5_3_port_hold.odb, so that the
# stage can run again on the same input.
route_eco = $(1) run RUN_SCRIPT=$(ROOT)/tools/hooks/route_eco.tcl ECO_SOURCE=$(or $(4),5_3_fillcell) \
    RUN_LOG_NAME_STEM=5_4_eco OR_ARGS='-metrics $(2)/5_4_eco.json' > $(3) 2>&1

# eco_result: results folder
# The final stage of the flow reads 5_route.odb and 5_route.sdc, so the
# repaired design takes their place.
eco_result = cp $(1)/5_4_eco.odb $(1)/5_route.odb && cp $(1)/5_4_eco.sdc $(1)/5_route.sdc

# port_hold: flow call of the top, its log folder, log
# The top's inputs are repaired for hold once more at the fast corner alone,
# against the mean register arrival of the block timed flat with the routed
# lanes, which lies earlier than the top's own (flow/README.rst, section 10).
# The session loads the fast corner only, so that the slow corner's paths
# get no padding for it. The repair of the routed design follows, with both
# corners, and mends the slow corner's setup where the padding took it.
port_hold = $(1) run RUN_SCRIPT=$(ROOT)/tools/hooks/port_hold.tcl PORT_HOLD_SOURCE=5_3_fillcell CORNERS=fast \
    PORT_HOLD_FLAT_SCRIPT=$(ROOT)/scripts/flat_timing.tcl \
    PORT_HOLD_LANE_NETLIST=$(LANE_RESULTS)/6_final.v PORT_HOLD_LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
    RUN_LOG_NAME_STEM=5_3_port_hold \
    OR_ARGS='-metrics $(2)/5_3_port_hold.json' > $(3) 2>&1

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

LANE         := $(BUILD)/pnr_lane
LANE_RESULTS := $(LANE)/results/asap7/vtu_lane/base
LANE_VIEWS   := $(LANE)/views
LANE_NETLIST := $(LANE)/synth/vtu_lane.v
LANE_LOGS    := $(LANE)/logs/asap7/vtu_lane/base
LANE_PNR      = $(PNR) DESIGN_CONFIG=$(ROOT)/$(LANE_CONFIG) WORK_HOME=$(LANE) \
                SDC_FILE=$(ROOT)/$(LANE_SDC) SYNTH_NETLIST_FILES=$(LANE_NETLIST)
SRAM_LEFS     = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-outline
.PHONY: lane-cts lane-grt lane-route lane-eco lane-final
lane-synth:     $(LANE)/stamps/synth.$(LANE_SYNTH_KEY)
lane-floorplan: $(LANE)/stamps/floorplan.$(LANE_FLOORPLAN_KEY)
lane-place:     $(LANE)/stamps/place.$(LANE_PLACE_KEY)
lane-views:     $(LANE)/stamps/views.$(LANE_VIEWS_KEY)
lane-cts:       $(LANE)/stamps/cts.$(LANE_CTS_KEY)
lane-grt:       $(LANE)/stamps/grt.$(LANE_GRT_KEY)
lane-route:     $(LANE)/stamps/route.$(LANE_ROUTE_KEY)
lane-eco:       $(LANE)/stamps/eco.$(LANE_ECO_KEY)
lane-final:     $(LANE)/stamps/final.$(LANE_FINAL_KEY)

$(LANE)/stamps/synth.$(LANE_SYNTH_KEY):
	rm -f $(LANE)/stamps/synth.*
	$(call synthesize,vtu_lane,$(LANE_NETLIST),$(LANE)/synth,$(addprefix $(ROOT)/,$(LANE_SOURCES)),$(ROOT)/$(LANE_SDC),$(SYNTH_CELL_LIBS) $(SRAM_LIBS),)
	$(LANE_PNR) do-yosys do-1_synth > $(LANE)/synth/flow.log 2>&1
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_synth.v
	mkdir -p $(@D) && touch $@

$(LANE)/stamps/floorplan.$(LANE_FLOORPLAN_KEY): | $(LANE)/stamps/synth.$(LANE_SYNTH_KEY)
	rm -f $(LANE)/stamps/floorplan.*
	$(LANE_PNR) do-floorplan > $(LANE)/floorplan.log 2>&1
	$(call write_def,$(LANE_RESULTS)/2_floorplan.odb,$(LANE_RESULTS)/2_floorplan.def)
	touch $@

$(LANE)/stamps/place.$(LANE_PLACE_KEY): | $(LANE)/stamps/floorplan.$(LANE_FLOORPLAN_KEY)
	rm -f $(LANE)/stamps/place.*
	$(LANE_PNR) do-place > $(LANE)/place.log 2>&1
	$(call write_def,$(LANE_RESULTS)/3_place.odb,$(LANE_RESULTS)/3_place.def)
	$(LANE_PNR) run RUN_SCRIPT=$(ROOT)/flow/common/paths.tcl PATHS_STAGE=3_place \
	    PATHS_REPORT=$(LANE)/placed_paths.rpt > $(LANE)/placed_paths.log 2>&1
	mkdir -p $(LANE)/pictures
	$(call picture,$(LANE_RESULTS)/3_place.def,$(SRAM_LEFS),$(LANE)/pictures/placed.png,0.1)
	touch $@

# Timing views and abstract
# Each corner is written in a session of its own, from the placed lane and
# the SDC read afresh without port drivers, since a driver on clk would be
# counted into every arc. The fast and typical libraries are renamed so that
# the top can load them beside the slow one.
LANE_VIEW_RESULTS := $(LANE)/results/asap7/vtu_lane/views

$(LANE)/stamps/views.$(LANE_VIEWS_KEY): | $(LANE)/stamps/place.$(LANE_PLACE_KEY)
	rm -f $(LANE)/stamps/views.*
	rm -rf $(LANE_VIEW_RESULTS) && mkdir -p $(LANE_VIEW_RESULTS) $(LANE_VIEWS)
	cp $(LANE_RESULTS)/3_place.odb $(LANE_VIEW_RESULTS)/3_place.odb
	cp $(ROOT)/$(LANE_SDC) $(LANE_VIEW_RESULTS)/3_place.sdc
	for corner in slow typical fast; do \
	    $(LANE_PNR) FLOW_VARIANT=views ABSTRACT_SOURCE=3_place CORNERS=$$corner PORT_DRIVERS=0 \
	        do-generate_abstract > $(LANE)/views_$$corner.log 2>&1 || exit 1; \
	    sed 's/^library (vtu_lane)/library (vtu_lane_'$$corner')/' $(LANE_VIEW_RESULTS)/vtu_lane_$$corner.lib \
	        > $(LANE_VIEWS)/vtu_lane_$$corner.lib; \
	done
	sed -i 's/^library (vtu_lane_slow)/library (vtu_lane)/' $(LANE_VIEWS)/vtu_lane_slow.lib
	cp $(LANE_VIEW_RESULTS)/vtu_lane.lef $(LANE_VIEWS)/vtu_lane.lef
	cp $(LANE_VIEW_RESULTS)/vtu_lane.lef $(LANE_RESULTS)/vtu_lane.lef
	touch $@

# Clock tree, routing and final stage
# Each stage's seconds are added to stage_times.txt, and its figures from the
# flow's metrics to figures.txt.
$(LANE)/stamps/cts.$(LANE_CTS_KEY): | $(LANE)/stamps/place.$(LANE_PLACE_KEY)
	rm -f $(LANE)/stamps/cts.*
	$(call timed,$(LANE),cts,$(LANE_PNR) do-cts > $(LANE)/cts.log 2>&1)
	$(call write_def,$(LANE_RESULTS)/4_cts.odb,$(LANE_RESULTS)/4_cts.def)
	$(call figures,$(LANE),cts,$(LANE_LOGS)/4_1_cts.json)
	mkdir -p $(@D) && touch $@

$(LANE)/stamps/grt.$(LANE_GRT_KEY): | $(LANE)/stamps/cts.$(LANE_CTS_KEY)
	rm -f $(LANE)/stamps/grt.*
	$(call timed,$(LANE),grt,$(LANE_PNR) do-5_1_grt > $(LANE)/grt.log 2>&1)
	$(call figures,$(LANE),grt,$(LANE_LOGS)/5_1_grt.json,--overflow $(call grt_overflow,$(LANE_LOGS)/5_1_grt.log))
	touch $@

$(LANE)/stamps/route.$(LANE_ROUTE_KEY): | $(LANE)/stamps/grt.$(LANE_GRT_KEY)
	rm -f $(LANE)/stamps/route.*
	$(PYTHON) $(ROOT)/scripts/stage_figures.py --judge=$(GRT_LIMITS) $(LANE_LOGS)/5_1_grt.json \
	    --overflow $(call grt_overflow,$(LANE_LOGS)/5_1_grt.log)
	$(call timed,$(LANE),route,$(LANE_PNR) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $(LANE)/route.log 2>&1)
	$(call figures,$(LANE),route,$(LANE_LOGS)/5_2_route.json,--routed vtu_lane_router_drc)
	touch $@

$(LANE)/stamps/eco.$(LANE_ECO_KEY): | $(LANE)/stamps/route.$(LANE_ROUTE_KEY)
	rm -f $(LANE)/stamps/eco.*
	$(call timed,$(LANE),eco,$(call route_eco,$(LANE_PNR),$(LANE_LOGS),$(LANE)/eco.log))
	$(call figures,$(LANE),eco,$(LANE_LOGS)/5_4_eco.json,--routed vtu_lane_router_drc)
	$(call eco_result,$(LANE_RESULTS))
	touch $@

# The final views are written from the routed lane with its extracted
# parasitics, each corner in a session of its own, as the placed views are.
LANE_FINAL_VIEWS := $(LANE)/views_final
LANE_FINAL_VIEW_RESULTS := $(LANE)/results/asap7/vtu_lane/final_views

$(LANE)/stamps/final.$(LANE_FINAL_KEY): | $(LANE)/stamps/eco.$(LANE_ECO_KEY)
	rm -f $(LANE)/stamps/final.*
	$(call timed,$(LANE),final,$(LANE_PNR) do-finish > $(LANE)/final.log 2>&1)
	$(call timed,$(LANE),gds,$(LANE_PNR) do-gds > $(LANE)/gds.log 2>&1)
	$(call figures,$(LANE),final,$(LANE_LOGS)/6_report.json)
	rm -rf $(LANE_FINAL_VIEW_RESULTS) && mkdir -p $(LANE_FINAL_VIEW_RESULTS) $(LANE_FINAL_VIEWS)
	cp $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef $(LANE_FINAL_VIEW_RESULTS)/
	cp $(ROOT)/$(LANE_SDC) $(LANE_FINAL_VIEW_RESULTS)/6_final.sdc
	for corner in slow typical fast; do \
	    $(LANE_PNR) FLOW_VARIANT=final_views ABSTRACT_SOURCE=6_final CORNERS=$$corner PORT_DRIVERS=0 \
	        do-generate_abstract > $(LANE)/final_views_$$corner.log 2>&1 || exit 1; \
	    sed 's/^library (vtu_lane)/library (vtu_lane_'$$corner')/' $(LANE_FINAL_VIEW_RESULTS)/vtu_lane_$$corner.lib \
	        > $(LANE_FINAL_VIEWS)/vtu_lane_$$corner.lib; \
	done
	sed -i 's/^library (vtu_lane_slow)/library (vtu_lane)/' $(LANE_FINAL_VIEWS)/vtu_lane_slow.lib
	cp $(LANE_FINAL_VIEW_RESULTS)/vtu_lane.lef $(LANE_FINAL_VIEWS)/vtu_lane.lef
	cp $(LANE_RESULTS)/6_final.gds $(LANE_FINAL_VIEWS)/vtu_lane.gds
	$(call picture,$(LANE_RESULTS)/6_final.def,$(SRAM_LEFS),$(LANE)/pictures/final.png,0.1)
	touch $@

# Congestion of the placed lane, from a global route that is not kept
.PHONY: lane-congestion
lane-congestion: lane-place
	$(LANE_PNR) run RUN_SCRIPT=$(ROOT)/flow/common/trial_route.tcl \
	    TRIAL_ROUTE_REPORT=$(LANE)/trial_route.rpt > $(LANE)/trial_route.log 2>&1
	grep -A8 '^Layer ' $(LANE)/trial_route.log

# Outline from the first synthesis; the result is committed and then frozen
lane-outline: lane-synth
	LANE_NETLIST=$(LANE_NETLIST) LANE_OUTLINE=$(ROOT)/flow/lane/outline.mk TOP_OUTLINE=$(ROOT)/flow/top/outline.mk \
	    $(OPENROAD) -exit $(ROOT)/scripts/lane_outline.tcl | tee $(LANE)/outline.log

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP         := $(BUILD)/pnr_top
TOP_RESULTS := $(TOP)/results/asap7/vtu/base
TOP_NETLIST := $(TOP)/synth/vtu.v
TOP_LOGS    := $(TOP)/logs/asap7/vtu/base
TOP_LANE_VIEWS := $(if $(filter 6_final,$(LANE_ABSTRACT)),$(LANE_FINAL_VIEWS),$(LANE_VIEWS))
TOP_LANE_STAMP := $(if $(filter 6_final,$(LANE_ABSTRACT)),$(LANE)/stamps/final.$(LANE_FINAL_KEY),$(LANE)/stamps/views.$(LANE_VIEWS_KEY))
TOP_PNR      = $(PNR) DESIGN_CONFIG=$(ROOT)/$(TOP_CONFIG) WORK_HOME=$(TOP) \
               SDC_FILE=$(ROOT)/$(TOP_SDC) SYNTH_NETLIST_FILES=$(TOP_NETLIST) LANE_VIEWS=$(TOP_LANE_VIEWS)

.PHONY: top-synth top-floorplan top-place top-outline
.PHONY: top-cts top-grt top-route top-eco top-hold top-final
top-synth:     $(TOP)/stamps/synth.$(TOP_SYNTH_KEY)
top-floorplan: $(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY)
top-place:     $(TOP)/stamps/place.$(TOP_PLACE_KEY)
top-cts:       $(TOP)/stamps/cts.$(TOP_CTS_KEY)
top-grt:       $(TOP)/stamps/grt.$(TOP_GRT_KEY)
top-route:     $(TOP)/stamps/route.$(TOP_ROUTE_KEY)
top-eco:       $(TOP)/stamps/eco.$(TOP_ECO_KEY)
top-hold:      $(TOP)/stamps/hold.$(TOP_HOLD_KEY)
top-final:     $(TOP)/stamps/final.$(TOP_FINAL_KEY)

$(TOP)/stamps/synth.$(TOP_SYNTH_KEY): | $(TOP_LANE_STAMP)
	rm -f $(TOP)/stamps/synth.*
	$(call synthesize,vtu,$(TOP_NETLIST),$(TOP)/synth,$(addprefix $(ROOT)/,$(TOP_SOURCES)),$(ROOT)/$(TOP_SDC),$(SYNTH_CELL_LIBS) $(SRAM_LIBS) $(TOP_LANE_VIEWS)/vtu_lane_slow.lib,vtu_lane)
	$(TOP_PNR) do-yosys do-1_synth > $(TOP)/synth/flow.log 2>&1
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_synth.v
	mkdir -p $(@D) && touch $@

$(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY): | $(TOP)/stamps/synth.$(TOP_SYNTH_KEY)
	rm -f $(TOP)/stamps/floorplan.*
	$(TOP_PNR) do-floorplan > $(TOP)/floorplan.log 2>&1
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_RESULTS)/2_floorplan.def)
	touch $@

$(TOP)/stamps/place.$(TOP_PLACE_KEY): | $(TOP)/stamps/floorplan.$(TOP_FLOORPLAN_KEY)
	rm -f $(TOP)/stamps/place.*
	$(TOP_PNR) do-place > $(TOP)/place.log 2>&1
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.def)
	$(TOP_PNR) run RUN_SCRIPT=$(ROOT)/flow/common/paths.tcl PATHS_STAGE=3_place \
	    PATHS_REPORT=$(TOP)/placed_paths.rpt > $(TOP)/placed_paths.log 2>&1
	LANE_LEF=$(TOP_LANE_VIEWS)/vtu_lane.lef TOP_DEF=$(TOP_RESULTS)/3_place.def SPINE_WIRES=$(TOP)/spine_wires.txt \
	    $(OPENROAD) -exit $(ROOT)/scripts/spine_wires.tcl > $(TOP)/spine_wires.log 2>&1
	mkdir -p $(TOP)/pictures
	$(call picture,$(TOP_RESULTS)/3_place.def,$(TOP_LANE_VIEWS)/vtu_lane.lef,$(TOP)/pictures/placed.png,0.5)
	touch $@

# Clock tree, routing and final stage
# The top is routed against the routed lane (LANE_ABSTRACT = 6_final), whose
# GDS the final stage merges.
$(TOP)/stamps/cts.$(TOP_CTS_KEY): | $(TOP)/stamps/place.$(TOP_PLACE_KEY)
	rm -f $(TOP)/stamps/cts.*
	$(call timed,$(TOP),cts,$(TOP_PNR) do-cts > $(TOP)/cts.log 2>&1)
	$(call write_def,$(TOP_RESULTS)/4_cts.odb,$(TOP_RESULTS)/4_cts.def)
	$(call figures,$(TOP),cts,$(TOP_LOGS)/4_1_cts.json)
	mkdir -p $(@D) && touch $@

$(TOP)/stamps/grt.$(TOP_GRT_KEY): | $(TOP)/stamps/cts.$(TOP_CTS_KEY)
	rm -f $(TOP)/stamps/grt.*
	$(call timed,$(TOP),grt,$(TOP_PNR) do-5_1_grt > $(TOP)/grt.log 2>&1)
	$(call figures,$(TOP),grt,$(TOP_LOGS)/5_1_grt.json,--overflow $(call grt_overflow,$(TOP_LOGS)/5_1_grt.log))
	touch $@

$(TOP)/stamps/route.$(TOP_ROUTE_KEY): | $(TOP)/stamps/grt.$(TOP_GRT_KEY)
	rm -f $(TOP)/stamps/route.*
	$(PYTHON) $(ROOT)/scripts/stage_figures.py --judge=$(GRT_LIMITS) $(TOP_LOGS)/5_1_grt.json \
	    --overflow $(call grt_overflow,$(TOP_LOGS)/5_1_grt.log)
	$(call timed,$(TOP),route,$(TOP_PNR) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    > $(TOP)/route.log 2>&1)
	$(call figures,$(TOP),route,$(TOP_LOGS)/5_2_route.json,--routed vtu_router_drc)
	touch $@

$(TOP)/stamps/hold.$(TOP_HOLD_KEY): | $(TOP)/stamps/route.$(TOP_ROUTE_KEY)
	rm -f $(TOP)/stamps/hold.*
	$(call timed,$(TOP),hold,$(call port_hold,$(TOP_PNR),$(TOP_LOGS),$(TOP)/hold.log))
	$(call figures,$(TOP),hold,$(TOP_LOGS)/5_3_port_hold.json,--routed vtu_router_drc)
	touch $@

$(TOP)/stamps/eco.$(TOP_ECO_KEY): | $(TOP)/stamps/hold.$(TOP_HOLD_KEY)
	rm -f $(TOP)/stamps/eco.*
	$(call timed,$(TOP),eco,$(call route_eco,$(TOP_PNR),$(TOP_LOGS),$(TOP)/eco.log,5_3_port_hold))
	$(call figures,$(TOP),eco,$(TOP_LOGS)/5_4_eco.json,--routed vtu_router_drc)
	$(call eco_result,$(TOP_RESULTS))
	touch $@

$(TOP)/stamps/final.$(TOP_FINAL_KEY): | $(TOP)/stamps/eco.$(TOP_ECO_KEY)
	test -f $(TOP_LANE_VIEWS)/vtu_lane.gds || { echo "top-final needs the routed lane: LANE_ABSTRACT=6_final"; exit 1; }
	rm -f $(TOP)/stamps/final.*
	$(call timed,$(TOP),final,$(TOP_PNR) do-finish > $(TOP)/final.log 2>&1)
	$(call timed,$(TOP),gds,$(TOP_PNR) do-gds > $(TOP)/gds.log 2>&1)
	$(call figures,$(TOP),final,$(TOP_LOGS)/6_report.json)
	$(call picture,$(TOP_RESULTS)/6_final.def,$(TOP_LANE_VIEWS)/vtu_lane.lef,$(TOP)/pictures/final.png,0.5)
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The block's LEF and Liberty are written from the routed top as the lane's
# are, each corner in a session of its own and from the SDC without port
# drivers. The folder holds both levels, since the block is delivered with
# its hardened lane.
HANDOFF := $(BUILD)/handoff
TOP_FINAL_VIEW_RESULTS := $(TOP)/results/asap7/vtu/final_views

# Each level's limits, configuration and whole sign-off report go beside its
# views. The revision's configurations are named here; a missing report
# fails the target, since the views would then go out without a verdict.
SIGNOFF_REPORTS   ?= $(BUILD)/signoff
SIGNOFF_NAME_LANE ?= vtu_lane
SIGNOFF_NAME_TOP  ?= vtu
HANDOFF_MODES      = func shift

HANDOFF_CORNERS    = slow typical fast
HANDOFF_CHECKS    := $(BUILD)/checks/handoff_sdc

# handoff_level: level folder, sign-off name, limits, SDC
# Each mode and corner gets an SDC of its own, whose port budgets count from
# the register clock pin that sign-off took as the mean arrival there. Each
# is read back alone with the level's netlist, and the lane's views at the
# top, so the lane goes first.
define handoff_level
	test -f $(SIGNOFF_REPORTS)/$(2)/report.json \
	    || { echo "handoff: no sign-off report $(SIGNOFF_REPORTS)/$(2)/report.json"; exit 1; }
	mkdir -p $(HANDOFF_CHECKS)
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        sdc=$(HANDOFF)/$(1)/$(1)_$${mode}_$${corner}.sdc; \
	        log=$(HANDOFF_CHECKS)/$(1)_$${mode}_$${corner}.log; \
	        cd $(ROOT) && $(PYTHON) scripts/handoff_sdc.py --sdc $(4) --signoff $(SIGNOFF_REPORTS)/$(2) \
	            --mode $$mode --corner $$corner --out $$sdc || exit 1; \
	        $(call handoff_sdc_check,$$sdc,$(HANDOFF)/$(1)/$(1).v,$(1),$$corner,$(HANDOFF)/vtu_lane) > $$log 2>&1 \
	            || { grep '^FAIL' $$log; echo "handoff: $$sdc fails its check, see $$log"; exit 1; }; \
	    done; \
	done
	cp $(ROOT)/signoff/$(3) $(ROOT)/signoff/$(2).toml $(HANDOFF)/$(1)/
	cp $(SIGNOFF_REPORTS)/$(2)/report.json $(HANDOFF)/$(1)/$(2)_report.json
endef

.PHONY: handoff
handoff: | $(if $(filter 6_final,$(LANE_ABSTRACT)),$(TOP)/stamps/final.$(TOP_FINAL_KEY))
	test "$(LANE_ABSTRACT)" = 6_final || { echo "handoff needs the routed lane: LANE_ABSTRACT=6_final"; exit 1; }
	rm -rf $(HANDOFF) $(TOP_FINAL_VIEW_RESULTS)
	mkdir -p $(HANDOFF)/vtu_lane $(HANDOFF)/vtu $(TOP_FINAL_VIEW_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_FINAL_VIEW_RESULTS)/
	cp $(ROOT)/$(TOP_SDC) $(TOP_FINAL_VIEW_RESULTS)/6_final.sdc
	for corner in slow typical fast; do \
	    $(TOP_PNR) FLOW_VARIANT=final_views ABSTRACT_SOURCE=6_final CORNERS=$$corner PORT_DRIVERS=0 \
	        do-generate_abstract > $(TOP)/final_views_$$corner.log 2>&1 || exit 1; \
	    sed 's/^library (vtu)/library (vtu_'$$corner')/' $(TOP_FINAL_VIEW_RESULTS)/vtu_$$corner.lib \
	        > $(HANDOFF)/vtu/vtu_$$corner.lib; \
	done
	cp $(TOP_FINAL_VIEW_RESULTS)/vtu.lef $(HANDOFF)/vtu/vtu.lef
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/vtu/vtu.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/vtu/vtu.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/vtu/vtu.spef
	cp $(LANE_FINAL_VIEWS)/vtu_lane.lef $(LANE_FINAL_VIEWS)/vtu_lane.gds $(HANDOFF)/vtu_lane/
	for corner in slow typical fast; do \
	    sed 's/^library (vtu_lane)/library (vtu_lane_'$$corner')/' $(LANE_FINAL_VIEWS)/vtu_lane_$$corner.lib \
	        > $(HANDOFF)/vtu_lane/vtu_lane_$$corner.lib; \
	done
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF)/vtu_lane/vtu_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF)/vtu_lane/vtu_lane.spef
	$(call handoff_level,vtu_lane,$(SIGNOFF_NAME_LANE),vtu_lane.limits.toml,$(LANE_SDC))
	$(call handoff_level,vtu,$(SIGNOFF_NAME_TOP),vtu.limits.toml,$(TOP_SDC))
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS

# Pictures of the routed levels for the documents, reduced in width
.PHONY: pictures
pictures:
	convert $(TOP)/pictures/final.png -resize 720x $(ROOT)/doc/pictures/vtu_routed.png
	convert $(LANE)/pictures/final.png -resize 480x $(ROOT)/doc/pictures/vtu_lane_routed.png

# Congestion of the placed top, from a global route that is not kept
.PHONY: top-congestion
top-congestion: top-place
	$(TOP_PNR) run RUN_SCRIPT=$(ROOT)/flow/common/trial_route.tcl \
	    TRIAL_ROUTE_REPORT=$(TOP)/trial_route.rpt > $(TOP)/trial_route.log 2>&1
	grep -A9 '^Layer ' $(TOP)/trial_route.log

# Spine, strip and trunk from the top netlist and, once placed, from the
# nets that cross the spine; the result is committed
top-outline: top-synth
	LANE_LEF=$(TOP_LANE_VIEWS)/vtu_lane.lef TOP_NETLIST=$(TOP_NETLIST) TOP_OUTLINE=$(ROOT)/flow/top/outline.mk \
	    SOUTH_PINS=$(ROOT)/flow/top/south_pins.txt SPINE_WIRES=$(TOP)/spine_wires.txt \
	    $(OPENROAD) -exit $(ROOT)/scripts/top_outline.tcl | tee $(TOP)/outline.log

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

synth:     lane-synth top-synth
floorplan: lane-floorplan top-floorplan
place:     lane-place top-place

# Floorplan and scan targets on the placed layouts, with the flow's own
# settings as the flow resolves them
.PHONY: check-lane check-top
check: check-lane check-top

setting = $(shell $(1) -s print-$(2) | sed -n 's/^$(2): //p')

# The check reads the placed DEFs, or the routed ones with CHECK_STAGE = 6_final
CHECK_STAGE ?= 3_place
CHECK_REVISION ?= base

.PHONY: check-routed
check-routed:
	$(MAKE) --no-print-directory check CHECK_STAGE=6_final LANE_ABSTRACT=6_final

check-lane: lane-place
	CHECK_LEVEL=lane CHECK_STAGE=$(CHECK_STAGE) CHECK_REVISION=$(CHECK_REVISION) CHECK_PENDING=$(ROOT)/signoff/pending CHECK_DEF=$(LANE_RESULTS)/$(CHECK_STAGE).def CHECK_LEFS='$(SRAM_LEFS)' \
	CHECK_SCAN_CHAINS='$(call setting,$(LANE_PNR),SCAN_CHAINS)' \
	CHECK_MAX_ROUTING_LAYER='$(call setting,$(LANE_PNR),MAX_ROUTING_LAYER)' \
	CHECK_MIN_ROUTING_LAYER='$(call setting,$(LANE_PNR),MIN_ROUTING_LAYER)' \
	    $(OPENROAD) -exit $(ROOT)/scripts/check_floorplan.tcl > $(LANE)/check_$(CHECK_STAGE).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(LANE)/check_$(CHECK_STAGE).log; exit 1; }
	tail -1 $(LANE)/check_$(CHECK_STAGE).log

check-top: top-place
	CHECK_LEVEL=top CHECK_STAGE=$(CHECK_STAGE) CHECK_PENDING=$(ROOT)/signoff/pending CHECK_DEF=$(TOP_RESULTS)/$(CHECK_STAGE).def CHECK_LEFS='$(TOP_LANE_VIEWS)/vtu_lane.lef' \
	CHECK_SCAN_CHAINS='$(call setting,$(TOP_PNR),SCAN_CHAINS)' \
	CHECK_SOUTH_PINS=$(ROOT)/flow/top/south_pins.txt \
	CHECK_MAX_ROUTING_LAYER='$(call setting,$(TOP_PNR),MAX_ROUTING_LAYER)' \
	CHECK_MIN_ROUTING_LAYER='$(call setting,$(TOP_PNR),MIN_ROUTING_LAYER)' \
	    $(OPENROAD) -exit $(ROOT)/scripts/check_floorplan.tcl > $(TOP)/check_$(CHECK_STAGE).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(TOP)/check_$(CHECK_STAGE).log; exit 1; }
	tail -1 $(TOP)/check_$(CHECK_STAGE).log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Sources, bench and mutants at both levels, the flow at full size through
# detailed routing, the floorplan and scan check, the early sign-off of each
# placed level and the routed checks. Each sign-off run has its own folder,
# because a run empties the folder it writes.
SIGNOFF ?= signoff
CI_OUT  := $(BUILD)/ci


# Checks of a routed level that CI runs: legal placement and macros, the
# supply nets, routing, the constraints and slack
ROUTED_CHECKS = placement,macros,grid,routing,constrained,sdc,exceptions,slack

.PHONY: ci ci-function ci-early ci-routed
ci: ci-function check ci-early ci-routed

ci-function:
	$(SIGNOFF) run signoff/vtu_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/lane_function
	$(SIGNOFF) run signoff/vtu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/top_function
	$(PYTHON) model/check_walk.py
	$(MAKE) --no-print-directory early-exit

ci-early: place
	$(SIGNOFF) run signoff/vtu_lane.toml --early $(LANE_RESULTS)/3_place.def -j $(THREADS) --out $(CI_OUT)/lane_early
	$(SIGNOFF) run signoff/vtu.toml --early $(TOP_RESULTS)/3_place.def -D lane_views=$(notdir $(TOP_LANE_VIEWS)) -j $(THREADS) --out $(CI_OUT)/top_early

ci-routed:
	$(MAKE) --no-print-directory route
	$(SIGNOFF) run signoff/vtu_lane.toml --only $(ROUTED_CHECKS) -j $(THREADS) --out $(CI_OUT)/lane_routed
	$(SIGNOFF) run signoff/vtu.toml --only $(ROUTED_CHECKS) -j $(THREADS) --out $(CI_OUT)/top_routed
	$(MAKE) --no-print-directory equiv-lane equiv-top LANE_ABSTRACT=6_final

# ----------------------------------------------------------------------------
# Routed levels and sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, the top against the routed lane's views. This routes
# whatever the slack at global route, where the clock estimate is about
# 100 ps pessimistic (runs/top_routed.rst), because sign-off judges the
# routed slack against signoff/pending.
ROUTE_GRT_LIMITS = -833.3

.PHONY: route signoff signoff-lane signoff-top
route:
	$(MAKE) --no-print-directory lane-final top-final LANE_ABSTRACT=6_final GRT_LIMITS=$(ROUTE_GRT_LIMITS)

# Whole sign-off runs, the lane first, since the top's run reads the lane's.
# Each writes to build/signoff/NAME. Memory allows one run at a time. The
# top's drc judges 541 windows of its GDS at a few minutes each and is most
# of its run, so the top's run takes ten jobs; its simulations share one
# build, and the run stays under about 25 GB. Each run records its main
# figures in runs/signoff.csv, which is committed after a release run, so
# that later runs are held to them.
SIGNOFF_LANE_THREADS ?= 8
SIGNOFF_TOP_THREADS  ?= 10

signoff-lane:
	$(SIGNOFF) run signoff/vtu_lane.toml -j $(SIGNOFF_LANE_THREADS) --record

signoff-top:
	$(SIGNOFF) run signoff/vtu.toml -j $(SIGNOFF_TOP_THREADS) --record

# Every level from its sources to GDS, then the sign-off runs and the
# project's own checks. The own checks that read only the layouts run beside
# the sign-off runs (one job, at most a few GB), since the top's run alone
# takes about three hours; the IR sum and the hand-off, which read the runs'
# reports, follow them. Each step runs whatever the others give, and the
# steps that failed are listed at the end.
SIGNOFF_RUN_STEPS   = signoff-lane signoff-top ir-sum handoff
SIGNOFF_CHECK_STEPS = check-routed equiv-lane equiv-top flat-timing clock-figures vt-share \
                      scan-shift-lane scan-shift-top fourstate fourstate-random early-exit
SIGNOFF_STEPS = $(SIGNOFF_RUN_STEPS) $(SIGNOFF_CHECK_STEPS)
SIGNOFF_FAILED = $(BUILD)/signoff_failed

.PHONY: signoff-run-steps signoff-check-steps
signoff-run-steps signoff-check-steps:
	@mkdir -p $(SIGNOFF_FAILED); : > $(SIGNOFF_FAILED)/$@; \
	for step in $(if $(filter signoff-run-steps,$@),$(SIGNOFF_RUN_STEPS),$(SIGNOFF_CHECK_STEPS)); do \
	    $(MAKE) --no-print-directory -j1 $$step LANE_ABSTRACT=6_final GRT_LIMITS=$(ROUTE_GRT_LIMITS) \
	        > $(SIGNOFF_FAILED)/$$step.log 2>&1 || echo " $$step" >> $(SIGNOFF_FAILED)/$@; \
	    tail -3 $(SIGNOFF_FAILED)/$$step.log | sed "s|^|$$step: |"; \
	done

signoff:
	$(MAKE) --no-print-directory route
	rm -rf $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -j2 signoff-run-steps signoff-check-steps
	@failed="$$(cat $(SIGNOFF_FAILED)/signoff-run-steps $(SIGNOFF_FAILED)/signoff-check-steps | tr -d '\n')"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# Scan shift and four-state simulation
include $(ROOT)/tools/sim.mk

# Equivalence of the last netlists with the RTL
include $(ROOT)/tools/equivalence.mk

# Threshold mix and IR-drop sum
include $(ROOT)/mk/checks.mk

# Flat timing and clock figures
include $(ROOT)/tools/timing.mk

# Hold buffers by class
include $(ROOT)/mk/hold.mk

# Cells of each unit, synthesized alone
include $(ROOT)/tools/units.mk
include $(ROOT)/mk/units.mk

# Final revision: the patched copy of the sources, its synthesis and bench
include $(ROOT)/mk/final.mk
include $(ROOT)/tools/final.mk

# Final revision: its layout inside the base's outlines, and its pins
include $(ROOT)/mk/final_flow.mk

# Proofs of the surviving mutants
include $(ROOT)/mk/proofs.mk
