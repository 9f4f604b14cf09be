# ============================================================================
# hold.mk: hold buffers of the routed levels by class
# ============================================================================

# Each level is read three times: the routed stage with its extracted wires
# and the typical corner for power, the global route stage, and the tree
# stage, whose hold buffers are then taken out to time their endpoints as
# the repair found them. Nothing is rebuilt, and a missing stage fails.
HOLD_CLASSES ?= $(BUILD)/checks/hold_classes
HOLD_LEVELS  ?= lane top
HOLD_MARGIN   = $(call setting,$(LANE_PNR),HOLD_SLACK_MARGIN)

hold_pnr = $(if $(filter lane,$(1)),$(LANE_PNR),$(TOP_PNR) LANE_VIEWS=$(LANE_FINAL_VIEWS))

# hold_session: level, stage, other settings
define hold_session
$(call hold_pnr,$(1)) run RUN_SCRIPT=$(ROOT)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_$(2) \
	    HOLD_STAGE=$(2) HOLD_OUT=$(HOLD_CLASSES)/$(1) $(3) > $(HOLD_CLASSES)/$(1)_$(2).log 2>&1 \
	    && grep -q '^hold classes: $(2) done' $(HOLD_CLASSES)/$(1)_$(2).log \
	    || { grep -E '^(FAIL|Error)' $(HOLD_CLASSES)/$(1)_$(2).log; echo "FAIL  $(1) $(2), see $(HOLD_CLASSES)/$(1)_$(2).log"; exit 1; }
endef

.PHONY: hold-classes
hold-classes:
	rm -rf $(HOLD_CLASSES) && mkdir -p $(HOLD_CLASSES)
	$(foreach level,$(HOLD_LEVELS), \
	    $(call hold_session,$(level),6_final,HOLD_SPEF=6_final.spef CORNERS='slow fast typical') && \
	    $(call hold_session,$(level),5_1_grt,) && \
	    $(call hold_session,$(level),4_cts,HOLD_REMOVE=1) &&) true
	$(PYTHON) $(ROOT)/scripts/hold_summary.py --margin $(HOLD_MARGIN) \
	    $(foreach level,$(HOLD_LEVELS),--level $(level)=$(HOLD_CLASSES)/$(level)) > $(HOLD_CLASSES)/summary.txt; \
	status=$$?; cat $(HOLD_CLASSES)/summary.txt; exit $$status
