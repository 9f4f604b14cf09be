# ============================================================================
# units.mk: cell count of every unit beside its plan
# ============================================================================

UNITS    ?= $(BUILD)/units
UNIT_SDC ?= constraints/vtu_unit.sdc

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# level, module, instances in the level (joined by +), planned cells of one
# copy; the plan is that of the specification, section 1
UNIT_LIST = \
    top,vtu_ray_setup,u_setup,12000 \
    top,vtu_dispatch,u_dispatch,3000 \
    top,vtu_brick_fetch,u_fetch,3500 \
    top,vtu_result_collector,u_collector,4500 \
    lane,vtu_ray_table,u_ray_table,5500 \
    lane,vtu_brick_entry,u_brick_entry,7000 \
    lane,vtu_step_pipe,g_pipe[0].u_step_pipe+g_pipe[1].u_step_pipe,4000 \
    lane,vtu_brick_store,u_brick_store,7500 \
    lane,vtu_bank_xbar,u_bank_xbar,2500 \
    lane,vtu_accumulator,g_pipe[0].u_accumulator+g_pipe[1].u_accumulator,1750

# Planned cells of what each level holds beside its units
LANE_REST_PLAN = 4000
TOP_REST_PLAN  = 3000

comma       := ,
unit_field   = $(word $(2),$(subst $(comma), ,$(1)))
UNIT_MODULES = $(foreach entry,$(UNIT_LIST),$(call unit_field,$(entry),2))

UNIT_KEY := $(call key,$(TOP_SOURCES) $(UNIT_SDC) $(LANE_SDC) $(TOP_SDC) $(UNIT_SYNTH_FILES),$(SYNTH_SETTINGS))

# ----------------------------------------------------------------------------
# Synthesis of each unit
# ----------------------------------------------------------------------------

# Every unit reads the whole top's sources, which hold the lane's, and the
# standard cells and SRAMs of the levels. No unit holds a lane, so the lane's
# own timing view is not read.
UNIT_STAMPS = $(UNIT_MODULES:%=$(UNITS)/stamps/%.$(UNIT_KEY))

$(UNIT_STAMPS): $(UNITS)/stamps/%.$(UNIT_KEY):
	rm -f $(UNITS)/stamps/$*.*
	$(call synthesize_unit,$*,$(UNITS)/$*/$*.v,$(UNITS)/$*,$(addprefix $(ROOT)/,$(TOP_SOURCES)),$(ROOT)/$(UNIT_SDC),$(SYNTH_CELL_LIBS) $(SRAM_LIBS))
	mkdir -p $(@D) && touch $@

# Rest of each level
# The level with its own SDC and its units as boxes, as a check on the figure
# of the level minus its units. The top's lanes are boxes too.
level_units = $(foreach entry,$(UNIT_LIST),$(if $(filter $(1),$(call unit_field,$(entry),1)),$(call unit_field,$(entry),2)))

$(UNITS)/stamps/rest_lane.$(UNIT_KEY):
	rm -f $(UNITS)/stamps/rest_lane.*
	$(call synthesize_unit,vtu_lane,$(UNITS)/rest_lane/vtu_lane.v,$(UNITS)/rest_lane,$(addprefix $(ROOT)/,$(LANE_SOURCES)),$(ROOT)/$(LANE_SDC),$(SYNTH_CELL_LIBS) $(SRAM_LIBS),$(call level_units,lane))
	mkdir -p $(@D) && touch $@

$(UNITS)/stamps/rest_top.$(UNIT_KEY):
	rm -f $(UNITS)/stamps/rest_top.*
	$(call synthesize_unit,vtu,$(UNITS)/rest_top/vtu.v,$(UNITS)/rest_top,$(addprefix $(ROOT)/,$(TOP_SOURCES)),$(ROOT)/$(TOP_SDC),$(SYNTH_CELL_LIBS) $(SRAM_LIBS),vtu_lane $(call level_units,top))
	mkdir -p $(@D) && touch $@

UNIT_STAMPS += $(UNITS)/stamps/rest_lane.$(UNIT_KEY) $(UNITS)/stamps/rest_top.$(UNIT_KEY)

.PHONY: unit-synth unit-cells
unit-synth: $(UNIT_STAMPS)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

unit_netlist = $(UNITS)/$(call unit_field,$(1),2)/$(call unit_field,$(1),2).v

unit-cells: $(UNIT_STAMPS) lane-synth top-synth
	$(PYTHON) $(ROOT)/scripts/unit_cells.py --lib $(SYNTH_CELL_LIBS) \
	    --macro fakeram_256x64 fakeram7_128x64 vtu_lane \
	    --level lane,$(LANE_NETLIST) --level top,$(TOP_NETLIST) \
	    $(foreach entry,$(UNIT_LIST),--unit '$(entry),$(call unit_netlist,$(entry))') \
	    --rest lane,$(LANE_REST_PLAN),$(UNITS)/rest_lane/vtu_lane.v \
	    --rest top,$(TOP_REST_PLAN),$(UNITS)/rest_top/vtu.v \
	    --table $(UNITS)/unit_cells.rst --registers $(UNITS)/unit_registers.txt
