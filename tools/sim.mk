# ============================================================================
# sim.mk: simulator calls for scan shift and four-state runs
# ============================================================================

POPPY    ?= poppy
SIM_SEED ?= 1

SIM_OUT   ?= $(BUILD)/sim
SRAM_SIMS := $(ROOT)/sim/fakeram_256x64.v $(ROOT)/sim/fakeram7_128x64.v

# Netlists under test
LANE_FINAL_NETLIST ?= $(BUILD)/pnr_lane/results/asap7/vtu_lane/base/6_final.v
TOP_FINAL_NETLIST  ?= $(BUILD)/pnr_top/results/asap7/vtu/base/6_final.v
TOP_PLACED_DEF     ?= $(BUILD)/pnr_top/results/asap7/vtu/base/3_place.def
TOP_PLACED_LEF     ?= $(BUILD)/pnr_lane/views/vtu_lane.lef
TOP_PLACED_NETLIST ?= $(SIM_OUT)/vtu_3_place.v

# Cell models
# The kit has behavioural models of the RVT cells only. The LVT and SLVT
# cells are the same logic under other names, so the RVT files are copied
# with the suffix changed. Each copy repeats the kit's UDPs, which the
# simulator accepts.
KIT_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_CELLS := $(SIM_OUT)/asap7_cells.v

$(SIM_CELLS): $(KIT_CELL_MODELS)
	mkdir -p $(@D)
	for vt in R L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $(KIT_CELL_MODELS) || exit 1; \
	done > $@.part && mv $@.part $@

# simulate: top, sources, log, other options
# Gate-level runs have no delays (-nospecify) and start from X.
SIM_OPTIONS = --threads $(THREADS) --build-threads $(THREADS) --seed $(SIM_SEED) \
              --timescale 1ns/1ps -nospecify
define simulate
	mkdir -p $(dir $(3))
	$(POPPY) sim $(SIM_OPTIONS) --top $(1) $(4) $(2) > $(3) 2>&1; \
	    status=$$?; tail -n 60 $(3); exit $$status
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The chains are traced in the netlist first, and the bench then expects
# each chain's traced length and parity at scan_out. A chain that cannot be
# traced stops the target before the simulation. rst_n is held at
# SCAN_RESET through the shift.
SCAN_RESET ?= 0

.PHONY: scan-shift scan-shift-lane scan-shift-top top-placed-netlist
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(SIM_CELLS)
	mkdir -p $(SIM_OUT)/scan_lane
	$(PYTHON) $(ROOT)/scripts/scan_chains.py --top vtu_lane --netlist $(LANE_FINAL_NETLIST) --chains 4 \
	    --figures $(SIM_OUT)/scan_lane/chains.hex --report $(SIM_OUT)/scan_lane/chains.txt \
	    --order $(SIM_OUT)/scan_lane/order.txt
	$(call simulate,scan_shift_tb,$(ROOT)/tb/scan_shift_tb.sv $(LANE_FINAL_NETLIST) $(SRAM_SIMS) $(SIM_CELLS),\
	    $(SIM_OUT)/scan_lane/shift.log,+figures=$(SIM_OUT)/scan_lane/chains.hex +scan_reset=$(SCAN_RESET))
	grep -q '^scan shift vtu_lane: 4 chains, 4 pass, 0 fail' $(SIM_OUT)/scan_lane/shift.log

# Chains 0 to 31 run through the lanes, so the lane's netlist is simulated
# inside the top's.
scan-shift-top: $(SIM_CELLS)
	mkdir -p $(SIM_OUT)/scan_top
	$(PYTHON) $(ROOT)/scripts/scan_chains.py --top vtu --netlist $(TOP_FINAL_NETLIST) \
	    --netlist $(LANE_FINAL_NETLIST) --chains 36 --through u_lane_:4:8 \
	    --figures $(SIM_OUT)/scan_top/chains.hex --report $(SIM_OUT)/scan_top/chains.txt \
	    --order $(SIM_OUT)/scan_top/order.txt
	$(call simulate,scan_shift_tb,$(ROOT)/tb/scan_shift_tb.sv $(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST) \
	    $(SRAM_SIMS) $(SIM_CELLS),$(SIM_OUT)/scan_top/shift.log,+define+SCAN_TOP +figures=$(SIM_OUT)/scan_top/chains.hex \
	    +scan_reset=$(SCAN_RESET))
	grep -q '^scan shift vtu: 36 chains, 36 pass, 0 fail' $(SIM_OUT)/scan_top/shift.log

# Until the top is routed, its placed DEF is written out as a netlist, and
# scan-shift-top runs on it with TOP_FINAL_NETLIST set to that file.
top-placed-netlist:
	mkdir -p $(dir $(TOP_PLACED_NETLIST))
	NETLIST_DEF=$(TOP_PLACED_DEF) NETLIST_LEFS='$(TOP_PLACED_LEF)' NETLIST_VERILOG=$(TOP_PLACED_NETLIST) \
	    $(OPENROAD) -exit $(ROOT)/scripts/def_netlist.tcl > $(TOP_PLACED_NETLIST).log 2>&1 \
	    || { tail -5 $(TOP_PLACED_NETLIST).log; exit 1; }

# ----------------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------------

# The RTL with all eight lanes, from an X start through a reset of minimum
# length, idle cycles and a few rays. The clock gate wrapper instantiates the
# kit's ICG, whose model comes from the cell models.
FOURSTATE_IDLE ?= random

.PHONY: fourstate fourstate-netlist
fourstate: $(SIM_CELLS)
	$(call simulate,fourstate_tb,$(ROOT)/tb/fourstate_tb.sv $(addprefix $(ROOT)/,$(TOP_SOURCES)) \
	    $(SRAM_SIMS) $(SIM_CELLS),$(SIM_OUT)/fourstate/rtl.log,+idle=$(FOURSTATE_IDLE))
	grep -q '^fourstate vtu: pass' $(SIM_OUT)/fourstate/rtl.log

# The same bench from random register and SRAM values, in two states, one
# run a seed. An RTL if whose reset is X takes its else branch, which can
# hide a register without reset from the four-state run. The RTL's own
# assertions are dropped here, because they check the state from the first
# edge, before any reset has reached it.
FOURSTATE_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: fourstate-random
fourstate-random: $(SIM_CELLS)
	mkdir -p $(SIM_OUT)/fourstate
	failed=0; \
	for seed in $(FOURSTATE_SEEDS); do \
	    log=$(SIM_OUT)/fourstate/random_$$seed.log; \
	    $(POPPY) sim $(SIM_OPTIONS) --no-assert --two-state=random:$$seed --two-state-module vtu \
	        --top fourstate_tb $(ROOT)/tb/fourstate_tb.sv $(addprefix $(ROOT)/,$(TOP_SOURCES)) \
	        $(SRAM_SIMS) $(SIM_CELLS) +idle=$(FOURSTATE_IDLE) > $$log 2>&1 \
	        && grep -q '^fourstate vtu: pass' $$log \
	        || { failed=$$((failed + 1)); grep -E '^fourstate: (controls|first|only|[0-9]+ fill)' $$log; }; \
	    echo "seed $$seed: $$(grep '^fourstate vtu:' $$log || echo 'no result')"; \
	done; \
	echo "fourstate random: $(words $(FOURSTATE_SEEDS)) seeds, $$failed fail"; \
	test $$failed -eq 0

# The same on the top's netlist with the lane's. scan_out is left out there,
# because it shows the last flop of each chain.
fourstate-netlist: $(SIM_CELLS)
	$(call simulate,fourstate_tb,$(ROOT)/tb/fourstate_tb.sv $(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST) \
	    $(SRAM_SIMS) $(SIM_CELLS),$(SIM_OUT)/fourstate/netlist.log,+idle=$(FOURSTATE_IDLE) +scan_out=0)
	grep -q '^fourstate vtu: pass' $(SIM_OUT)/fourstate/netlist.log

# ----------------------------------------------------------------------------
# Early-exit bound
# ----------------------------------------------------------------------------

# The twelve bench runs of design.json, built with the probes on the
# stepping pipes. Each run must exit 0 and end in BENCH PASS. The simulator
# exits 1 on a failed assertion of the RTL while the bench may still print
# BENCH PASS, and exits 0 on a bench that fails without $error. The bench
# fails a run whose figure is above the limit, and at least one run must
# print the figure. Rays whose retiring read waited at the crossbar are
# summed on a line of their own and never enter the figure.
EARLY_EXIT_RUNS := $(shell $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ROOT)/design.json | tr ' ' '~')
BENCH_SOURCES   := $(addprefix $(ROOT)/,$(TOP_SOURCES) tb/vtu_l1_model.sv tb/vtu_tb.sv)
EARLY_EXIT_LIMIT ?= 7

.PHONY: early-exit
early-exit: $(SIM_CELLS)
	mkdir -p $(SIM_OUT)/early_exit
	cd $(ROOT) && failed=0; run=0; \
	for args in $(EARLY_EXIT_RUNS); do \
	    run=$$((run + 1)); log=$(SIM_OUT)/early_exit/run_$$run.log; \
	    $(POPPY) sim $(SIM_OPTIONS) --top vtu_tb $(BENCH_SOURCES) $(SRAM_SIMS) $(SIM_CELLS) \
	        +define+VTU_EARLY_EXIT $$(echo $$args | tr '~' ' ') +early_exit_limit=$(EARLY_EXIT_LIMIT) \
	        +period_ns=0.8333 > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log || { failed=$$((failed + 1)); echo "run $$run failed: $$args"; }; \
	done; \
	worst=$$(grep -h '^FIGURE early_exit_cycles' $(SIM_OUT)/early_exit/run_*.log | awk '{print $$3}' | sort -n | tail -1); \
	conflict=$$(grep -h '^early exit with bank conflict' $(SIM_OUT)/early_exit/run_*.log | awk '{print $$7}' | sort -n | tail -1); \
	echo "early exit: $$run runs, $$failed fail, largest $${worst:-none} cycles (limit $(EARLY_EXIT_LIMIT))"; \
	echo "early exit with bank conflict: largest $${conflict:-none} cycles"; \
	test $$failed -eq 0 && test -n "$$worst"
