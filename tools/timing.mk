# ============================================================================
# timing.mk: flat timing, clock figures, hand-off SDC, by laypnr
# ============================================================================

# Both targets only read layouts that the flow has made and never start a
# flow stage. A missing input fails the run.
CHECKS          ?= $(BUILD)/checks
CHECK_TOP_STAGE ?= 6_final
CHECK_THREADS   ?= 3
CHECK_CPUS      ?= 0-$(shell echo $$(( $(CHECK_THREADS) - 1 )))

# laypnr on a fixed set of cores, so that runs repeat
CHECK_LAYPNR = taskset -c $(CHECK_CPUS) $(LAYPNR)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# CHECK_TOP_STAGE is 3_place until the top is routed, then 6_final. A placed
# top has no tree and no extraction, so it is timed with ideal clocks and
# with its wires estimated from the placement. FLAT_TOP_SPEF= (empty) leaves
# the top's wires out.
FLAT              := $(CHECKS)/flat_timing
FLAT_FINAL         = $(filter 6_final,$(CHECK_TOP_STAGE))
FLAT_TOP_NETLIST  ?= $(if $(FLAT_FINAL),$(TOP_RESULTS)/6_final.v,$(FLAT)/vtu_3_place.v)
FLAT_TOP_SPEF     ?= $(if $(FLAT_FINAL),$(TOP_RESULTS)/6_final.spef,$(FLAT)/vtu_3_place.spef)
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF    ?= $(LANE_RESULTS)/6_final.spef
FLAT_CLOCKS       ?= $(if $(FLAT_FINAL),propagated,ideal)
FLAT_MODES        ?= func shift
FLAT_CORNERS      ?= slow fast

$(FLAT)/vtu_3_place.v $(FLAT)/vtu_3_place.spef &: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(FLAT)
	PLACED_DB=$< PLACED_NETLIST=$(FLAT)/vtu_3_place.v PLACED_SPEF=$(FLAT)/vtu_3_place.spef \
	    $(CHECK_LAYPNR) -exit $(ROOT)/scripts/placed_netlist.tcl > $(FLAT)/vtu_3_place.log 2>&1

# Each mode and corner in a session of its own. Every session runs, and
# the target fails if any one failed or stopped.
.PHONY: flat-timing
flat-timing: $(if $(FLAT_FINAL),,$(FLAT)/vtu_3_place.v $(FLAT)/vtu_3_place.spef)
	mkdir -p $(FLAT)
	status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(FLAT)/$${mode}_$${corner}.log; \
	        start=$$(date +%s); \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=$(FLAT_CLOCKS) \
	        FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	        FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	        FLAT_SDC=$(ROOT)/$(TOP_SDC) FLAT_REPORT=$(FLAT)/$${mode}_$${corner}.rpt FLAT_THREADS=$(CHECK_THREADS) \
	            $(CHECK_LAYPNR) -exit $(ROOT)/scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	        echo "== $$mode $$corner ($$(( $$(date +%s) - start )) s)"; \
	        grep -E '^(FAIL|note|slack|crossing|flat timing)' $$log; \
	        grep -q '^flat timing' $$log || tail -1 $$log | grep -q '^FAIL' || \
	            { status=1; echo "FAIL  stopped, end of $$log:"; tail -3 $$log; }; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# Skew and insertion delay of each routed level at both corners, in func.
# The top is read with the routed lane's timing views and abstract.
CLOCK_FIGURES := $(CHECKS)/clock_figures
CLOCK_LEVELS  ?= lane top

clock_results = $(if $(filter lane,$(1)),$(LANE_RESULTS),$(TOP_RESULTS))
clock_sdc     = $(ROOT)/$(if $(filter lane,$(1)),$(LANE_SDC),$(TOP_SDC))

.PHONY: clock-figures
clock-figures:
	mkdir -p $(CLOCK_FIGURES)
	status=0; \
	$(foreach level,$(CLOCK_LEVELS),for corner in slow fast; do \
	    log=$(CLOCK_FIGURES)/$(level)_$$corner.log; \
	    CLOCK_LEVEL=$(level) CLOCK_CORNER=$$corner CLOCK_SDC=$(call clock_sdc,$(level)) \
	    CLOCK_NETLIST=$(call clock_results,$(level))/6_final.v CLOCK_SPEF=$(call clock_results,$(level))/6_final.spef \
	    CLOCK_LANE_LEF=$(LANE_FINAL_VIEWS)/vtu_lane.lef CLOCK_LANE_LIB=$(LANE_FINAL_VIEWS)/vtu_lane_$$corner.lib \
	    CLOCK_REPORT=$(CLOCK_FIGURES)/$(level)_$$corner.rpt CLOCK_THREADS=$(CHECK_THREADS) \
	        $(CHECK_LAYPNR) -exit $(ROOT)/scripts/clock_figures.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(FAIL|clock )' $$log; \
	    grep -q '^clock ' $$log || tail -1 $$log | grep -q '^FAIL' || \
	        { status=1; echo "FAIL  stopped, end of $$log:"; tail -3 $$log; }; \
	done;) \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

# handoff_sdc_check: SDC, netlist, level, corner, folder of the lane's views
# The SDC is read alone with the level's netlist and the corner's Liberty.
handoff_sdc_check = HANDOFF_SDC=$(1) HANDOFF_NETLIST=$(2) HANDOFF_LEVEL=$(3) HANDOFF_CORNER=$(4) \
    HANDOFF_VIEWS=$(5) FLOW_HOME=$(FLOW_HOME) $(CHECK_LAYPNR) -exit $(ROOT)/scripts/check_handoff_sdc.tcl

# Bad input
# A copy of the top's SDC whose reference pin names no register must fail
# the check. Any other end fails this target.
HANDOFF_SDC_BAD := $(CHECKS)/handoff_sdc_bad

.PHONY: handoff-sdc-bad
handoff-sdc-bad:
	rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)
	sed 's|-reference_pin \[get_pins {\([^}]*\)/CLK}\]|-reference_pin [get_pins {\1_missing/CLK}]|' \
	    $(HANDOFF)/vtu/vtu_func_slow.sdc > $(HANDOFF_SDC_BAD)/vtu_func_slow.sdc
	! cmp -s $(HANDOFF)/vtu/vtu_func_slow.sdc $(HANDOFF_SDC_BAD)/vtu_func_slow.sdc \
	    || { echo "handoff sdc: the bad copy equals the good one"; exit 1; }
	$(call handoff_sdc_check,$(HANDOFF_SDC_BAD)/vtu_func_slow.sdc,$(HANDOFF)/vtu/vtu.v,vtu,slow,$(HANDOFF)/vtu_lane) \
	    > $(HANDOFF_SDC_BAD)/check.log 2>&1; \
	status=$$?; grep -E '^(FAIL|handoff)' $(HANDOFF_SDC_BAD)/check.log; \
	test $$status -eq 1 && grep -q '^FAIL  reference pin .* is not in the netlist' $(HANDOFF_SDC_BAD)/check.log \
	    || { echo "handoff sdc: a missing reference pin was not caught"; exit 1; }
	echo "handoff sdc: the missing reference pin was caught"
