# ============================================================================
# eqcheck.mk: equivalence of each level's last netlist with the RTL
# ============================================================================

EQCHECK     ?= eqcheck
EQCHECK_DIR := $(BUILD)/equiv

# Wall-clock budget of one proof, in seconds
EQ_BUDGET_S ?= 1800

# Netlists and synthesis stages
# The stages guide the search and are not believed, so stale ones cost time
# but cannot make a wrong netlist pass. Neither level was proved without them.
EQ_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
EQ_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
EQ_LANE_STAGES  ?= $(LANE)/synth/stages
EQ_TOP_STAGES   ?= $(TOP)/synth/stages

# Libraries
# The repairs of the flow swap cells to SLVT, so all three thresholds are read.
EQ_VT   = LVT RVT SLVT
EQ_LIBS = $(foreach vt,$(EQ_VT), \
    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(SRAM_LIBS)

# eqcheck_level: level, top, netlist, sources, stages, black boxes, libraries
# Scan is held off and the scan outputs are taken off both sides, since the
# RTL ties them low and the chains are stitched after synthesis.
define eqcheck_level
	$(PYTHON) $(ROOT)/tools/eqcheck/run.py --level $(1) --top $(2) --netlist $(3) \
	    --work $(EQCHECK_DIR)/$(1) --sources $(4) --include $(ROOT)/rtl \
	    $(addprefix --lib ,$(EQ_LIBS) $(7)) $(addprefix --blackbox ,$(6)) \
	    $(if $(5),--stages $(5)) --remove-port scan_out --constant scan_en=0 --clock clk \
	    --budget $(EQ_BUDGET_S) --threads $(THREADS) --gatesyn $(GATESYN) --eqcheck $(EQCHECK)
endef

.PHONY: equiv equiv-lane equiv-top equiv-top-placed equiv-lane-bad
equiv: equiv-lane equiv-top

equiv-lane:
	$(call eqcheck_level,lane,vtu_lane,$(EQ_LANE_NETLIST),$(addprefix $(ROOT)/,$(LANE_SOURCES)),$(EQ_LANE_STAGES),)

# The lanes are black boxes on both sides and are compared at their pins.
# The lane's timing view declares the box, as in synthesis. Without it the
# stages of synthesis cannot be read, and the proof ends without an answer.
EQ_TOP_LIBS = $(TOP_LANE_VIEWS)/vtu_lane_slow.lib

equiv-top:
	$(call eqcheck_level,top,vtu,$(EQ_TOP_NETLIST),$(addprefix $(ROOT)/,$(TOP_SOURCES)),$(EQ_TOP_STAGES),vtu_lane,$(EQ_TOP_LIBS))

# Placed top
# Until the top is routed, its placed DEF is written out as Verilog and proved.
EQ_TOP_PLACED = $(EQCHECK_DIR)/netlists/vtu_3_place.v

equiv-top-placed:
	test -f $(TOP_RESULTS)/3_place.def || { echo "eqcheck: FAIL: missing input $(TOP_RESULTS)/3_place.def"; exit 1; }
	mkdir -p $(dir $(EQ_TOP_PLACED))
	NETLIST_LEFS='$(SRAM_LEFS) $(TOP_LANE_VIEWS)/vtu_lane.lef' NETLIST_DEF=$(TOP_RESULTS)/3_place.def \
	NETLIST_VERILOG=$(EQ_TOP_PLACED) $(OPENROAD) -exit $(ROOT)/scripts/def_netlist.tcl > $(EQ_TOP_PLACED).log 2>&1 \
	    || { echo "eqcheck: FAIL: no netlist from $(TOP_RESULTS)/3_place.def, see $(EQ_TOP_PLACED).log"; exit 1; }
	$(call eqcheck_level,top,vtu,$(EQ_TOP_PLACED),$(addprefix $(ROOT)/,$(TOP_SOURCES)),$(EQ_TOP_STAGES),vtu_lane,$(EQ_TOP_LIBS))

# Bad input
# The gate that drives the D pin of the lane's req_valid register gets the
# opposite function, and the check has to end with "not equivalent" (exit 1).
# Any other end, a pass included, fails this target. A change deeper in the
# logic can end as no answer (exit 2) after a quarter of an hour instead.
EQ_LANE_BAD = $(EQCHECK_DIR)/netlists/vtu_lane_bad.v

equiv-lane-bad:
	mkdir -p $(dir $(EQ_LANE_BAD))
	$(PYTHON) $(ROOT)/tools/eqcheck/mutate.py $(EQ_LANE_NETLIST) $(EQ_LANE_BAD)
	$(call eqcheck_level,lane_bad,vtu_lane,$(EQ_LANE_BAD),$(addprefix $(ROOT)/,$(LANE_SOURCES)),$(EQ_LANE_STAGES),) \
	    --expect-exit 1
