# ============================================================================
# checks.mk: threshold mix and IR-drop sum of both levels
# ============================================================================

CHECKS          ?= $(BUILD)/checks
CHECK_TOP_STAGE ?= 6_final

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

VT_LANE ?= $(LANE_RESULTS)/6_final.def
VT_TOP  ?= $(TOP_RESULTS)/$(CHECK_TOP_STAGE).def

.PHONY: vt-share
vt-share:
	mkdir -p $(CHECKS)
	$(PYTHON) $(ROOT)/scripts/vt_share.py --lane $(VT_LANE) --top $(VT_TOP) > $(CHECKS)/vt_share.txt 2>&1; \
	status=$$?; cat $(CHECKS)/vt_share.txt; exit $$status

# ----------------------------------------------------------------------------
# IR drop over the levels
# ----------------------------------------------------------------------------

# Each level's sign-off run gives its drop per rail
IR_LANE_REPORT ?= $(BUILD)/signoff/$(or $(SIGNOFF_NAME_LANE),vtu_lane)/report.json
IR_TOP_REPORT  ?= $(BUILD)/signoff/$(or $(SIGNOFF_NAME_TOP),vtu)/report.json

.PHONY: ir-sum
ir-sum:
	mkdir -p $(CHECKS)
	$(PYTHON) $(ROOT)/scripts/ir_sum.py --lane $(IR_LANE_REPORT) --top $(IR_TOP_REPORT) > $(CHECKS)/ir_sum.txt 2>&1; \
	status=$$?; cat $(CHECKS)/ir_sum.txt; exit $$status
