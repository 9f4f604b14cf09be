# ============================================================================
# final_flow.mk: final revision laid out inside the base's outlines
# ============================================================================

# ----------------------------------------------------------------------------
# Frozen pins and macros
# ----------------------------------------------------------------------------

# The final revision keeps the base's outlines, macros and pins. They are
# read from the base's routed layouts into flow/final, and the files are
# committed, so that the final revision builds without the base's layouts.
FROZEN_LANE_DEF ?= $(BUILD)/pnr_lane/results/asap7/vtu_lane/base/6_final.def
FROZEN_TOP_DEF  ?= $(BUILD)/pnr_top/results/asap7/vtu/base/6_final.def
FROZEN_OUT      ?= $(ROOT)/flow/final

# frozen_layout: DEF, macro options, pins file, macros file
frozen_layout = $(PYTHON) $(ROOT)/scripts/frozen_layout.py --def $(1) --source $(patsubst $(ROOT)/%,%,$(1)) \
    $(2) --pins-out $(3) --macros-out $(4)

FROZEN_LANE_MACROS = --master fakeram_256x64 --master fakeram7_128x64 --macros 6
FROZEN_TOP_MACROS  = --master vtu_lane --macros 8

.PHONY: final-frozen final-frozen-check
final-frozen:
	$(call frozen_layout,$(FROZEN_LANE_DEF),$(FROZEN_LANE_MACROS),$(FROZEN_OUT)/lane_pins.tcl,$(FROZEN_OUT)/lane_macros.tcl)
	$(call frozen_layout,$(FROZEN_TOP_DEF),$(FROZEN_TOP_MACROS),$(FROZEN_OUT)/top_pins.tcl,$(FROZEN_OUT)/top_lanes.tcl)

# The committed files against those that the base's layouts give now
FROZEN_CHECK := $(BUILD)/final/frozen_check

final-frozen-check:
	rm -rf $(FROZEN_CHECK) && mkdir -p $(FROZEN_CHECK)
	$(MAKE) --no-print-directory final-frozen FROZEN_OUT=$(FROZEN_CHECK)
	cd $(ROOT)/flow/final && for file in lane_pins.tcl lane_macros.tcl top_pins.tcl top_lanes.tcl; do \
	    diff -q $$file $(FROZEN_CHECK)/$$file || exit 1; \
	done
	echo "frozen pins and macros: flow/final equals the base's routed layouts"

# ----------------------------------------------------------------------------
# Layout of the final revision
# ----------------------------------------------------------------------------

# The Makefile's own stages run on the patched copy, with their own folders
# under build/final and keys by content as the base's. Only the floorplan
# scripts differ, and the top reads the final lane's views.
FINAL_REL = $(patsubst $(ROOT)/%,%,$(FINAL_SRC))

final_sources_of = $(addprefix $(FINAL_REL)/,$(call design_files,$(FINAL_SRC)/$(1)))

FINAL_LANE_FLOORPLAN = flow/lane/config.mk flow/final/lane.mk flow/lane/outline.mk \
                       flow/final/lane_macros.tcl flow/lane/pdn.tcl
FINAL_LANE_PLACE     = flow/lane/place.mk flow/final/lane_pins.tcl
FINAL_TOP_FLOORPLAN  = flow/top/config.mk flow/final/top.mk flow/top/outline.mk \
                       flow/final/top_lanes.tcl flow/final/top_pins.tcl flow/top/pdn.tcl

# Expanded in the recipe, after final-sources has written the copy
final_flow = $(MAKE) --no-print-directory -f $(ROOT)/Makefile BUILD=$(FINAL) FINAL=$(FINAL) \
    SIGNOFF_REPORTS=$(BUILD)/signoff SIGNOFF_NAME_LANE=vtu_lane_final SIGNOFF_NAME_TOP=vtu_final CHECK_REVISION=final \
    IR_LANE_REPORT=$(BUILD)/signoff/vtu_lane_final/report.json IR_TOP_REPORT=$(BUILD)/signoff/vtu_final/report.json \
    LANE_SOURCES='$(call final_sources_of,designs/vtu_lane.json)' \
    TOP_SOURCES='$(call final_sources_of,design.json)' \
    LANE_SDC=$(FINAL_REL)/$(LANE_SDC) TOP_SDC=$(FINAL_REL)/$(TOP_SDC) \
    LANE_CONFIG=flow/final/lane.mk TOP_CONFIG=flow/final/top.mk \
    LANE_FLOORPLAN_FILES='$(FINAL_LANE_FLOORPLAN)' LANE_PLACE_FILES='$(FINAL_LANE_PLACE)' \
    TOP_FLOORPLAN_FILES='$(FINAL_TOP_FLOORPLAN)'

.PHONY: final-copy-inside final-lane final-route
final-copy-inside: final-sources
	test "$(FINAL_REL)" != "$(FINAL_SRC)" || { echo "final flow: the copy $(FINAL_SRC) lies outside $(ROOT)"; exit 1; }

# Both levels to GDS, the top against the final lane's routed views
final-route: final-copy-inside
	+$(final_flow) route

final-lane: final-copy-inside
	+$(final_flow) lane-final LANE_ABSTRACT=6_final GRT_LIMITS=$(ROUTE_GRT_LIMITS)

# Any target of the Makefile on the final revision, such as
# final-flow-check-routed or final-flow-vt-share. The routed lane and the
# global route's limit are those of final-route, since with other settings
# the stage keys differ and the levels would be built again.
final-flow-%: final-copy-inside
	+$(final_flow) $* LANE_ABSTRACT=6_final GRT_LIMITS=$(ROUTE_GRT_LIMITS)

# ----------------------------------------------------------------------------
# Pin comparison
# ----------------------------------------------------------------------------

PIN_BASE_LANE  ?= $(FROZEN_LANE_DEF)
PIN_BASE_TOP   ?= $(FROZEN_TOP_DEF)
PIN_FINAL_LANE ?= $(FINAL)/pnr_lane/results/asap7/vtu_lane/base/6_final.def
PIN_FINAL_TOP  ?= $(FINAL)/pnr_top/results/asap7/vtu/base/6_final.def
PIN_REPORT     ?= $(ROOT)/runs/pin_compare.rst
PIN_RUN        ?=

.PHONY: pin-compare pin-compare-bad
pin-compare:
	$(PYTHON) $(ROOT)/scripts/compare_pins.py --report $(PIN_REPORT) --run '$(PIN_RUN)' \
	    --level lane $(patsubst $(ROOT)/%,%,$(PIN_BASE_LANE) $(PIN_FINAL_LANE)) \
	    --level top $(patsubst $(ROOT)/%,%,$(PIN_BASE_TOP) $(PIN_FINAL_TOP))

# Bad input
# A copy of the final lane's DEF with one pin moved by one M5 track (0.048 um) to the
# west must fail the comparison. Any other end fails this target.
PIN_BAD := $(FINAL)/pin_compare_bad

pin-compare-bad:
	rm -rf $(PIN_BAD) && mkdir -p $(PIN_BAD)
	$(PYTHON) $(ROOT)/scripts/move_pin.py $(PIN_FINAL_LANE) $(PIN_BAD)/6_final.def --pin 'disp_data[0]' --dx -0.048
	$(PYTHON) $(ROOT)/scripts/compare_pins.py --report $(PIN_BAD)/pin_compare.rst \
	    --level lane $(PIN_BASE_LANE) $(PIN_BAD)/6_final.def > $(PIN_BAD)/compare.log 2>&1; \
	status=$$?; cat $(PIN_BAD)/compare.log; \
	test $$status -eq 1 && grep -q 'moved disp_data\[0\]: shape' $(PIN_BAD)/compare.log \
	    || { echo "pin compare: a moved pin was not caught"; exit 1; }
	echo "pin compare: the moved pin was caught"

# ----------------------------------------------------------------------------
# Sign-off of the final revision
# ----------------------------------------------------------------------------

# Sign-off reads every path of a design file from the project's root, so
# the copy's design files are written again with paths into the copy.
FINAL_DESIGNS := $(FINAL)/designs

.PHONY: final-designs
final-designs: final-copy-inside
	$(PYTHON) $(ROOT)/scripts/rooted_design.py $(FINAL_SRC)/designs/vtu_lane.json $(FINAL_DESIGNS)/vtu_lane.json \
	    --copy $(FINAL_REL) --root $(ROOT) --flow-config flow/final/lane.mk
	$(PYTHON) $(ROOT)/scripts/rooted_design.py $(FINAL_SRC)/design.json $(FINAL_DESIGNS)/vtu.json \
	    --copy $(FINAL_REL) --root $(ROOT) --flow-config flow/final/top.mk

# Checks of sign-off that need no whole run, each level in its own folder,
# because a run empties the folder it writes
FINAL_SIGNOFF         := $(FINAL)/signoff
FINAL_FUNCTION_CHECKS  = lock,design,bench
FINAL_ROUTED_CHECKS    = placement,macros,grid,routing,constrained,sdc,slack,frozen

.PHONY: final-signoff-function final-signoff-routed
final-signoff-function: final-designs
	cd $(ROOT) && $(SIGNOFF) run signoff/vtu_lane_final.toml --only $(FINAL_FUNCTION_CHECKS) -j $(THREADS) \
	    --out $(FINAL_SIGNOFF)/lane_function
	cd $(ROOT) && $(SIGNOFF) run signoff/vtu_final.toml --only $(FINAL_FUNCTION_CHECKS) -j $(THREADS) \
	    --out $(FINAL_SIGNOFF)/top_function

final-signoff-routed: final-designs
	cd $(ROOT) && $(SIGNOFF) run signoff/vtu_lane_final.toml --only $(FINAL_ROUTED_CHECKS) -j $(THREADS) \
	    --out $(FINAL_SIGNOFF)/lane_routed
	cd $(ROOT) && $(SIGNOFF) run signoff/vtu_final.toml --only $(FINAL_ROUTED_CHECKS) -j $(THREADS) \
	    --out $(FINAL_SIGNOFF)/top_routed

# Whole sign-off runs of the final revision, the lane first, since the top's
# run reads the lane's. Each writes to build/signoff/NAME_final.
.PHONY: signoff-final-lane signoff-final-top signoff-final
signoff-final-lane: final-designs
	cd $(ROOT) && $(SIGNOFF) run signoff/vtu_lane_final.toml -j $(SIGNOFF_LANE_THREADS) --record

signoff-final-top: final-designs
	cd $(ROOT) && $(SIGNOFF) run signoff/vtu_final.toml -j $(SIGNOFF_TOP_THREADS) --record

# The final revision from its patched sources to GDS, then its sign-off runs
# and the project's own checks, as make signoff does for the base. The base
# is routed first, since the frozen check and sign-off's [frozen] tables
# read its layouts. Each step runs whatever the others give, and the steps
# that failed are listed at the end.
FINAL_SIGNOFF_STEPS = signoff-final-lane signoff-final-top final-frozen-check pin-compare \
                      final-flow-check final-flow-check-routed final-flow-equiv-lane final-flow-equiv-top \
                      final-flow-flat-timing final-flow-clock-figures final-flow-vt-share \
                      final-flow-ir-sum final-flow-scan-shift-lane final-flow-scan-shift-top \
                      final-flow-fourstate final-flow-fourstate-random final-early-exit \
                      final-flow-handoff

signoff-final:
	$(MAKE) --no-print-directory route final-route
	@failed=""; \
	for step in $(FINAL_SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step LANE_ABSTRACT=6_final GRT_LIMITS=$(ROUTE_GRT_LIMITS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-final: failed:$$failed"; exit 1; fi; \
	echo "make signoff-final: every step passed"
