# ============================================================================
# final.mk: poppy runs of the bench on the final revision's copy
# ============================================================================

FINAL_SIM ?= $(FINAL)/sim

# Bench files and runs as the copy's design.json lists them
final_bench_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(FINAL_SRC)/design.json)
final_bench_runs  = $(shell $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(FINAL_SRC)/design.json | tr ' ' '~')

# final_bench: case folder, log folder, name of the result line
# Every run of design.json on the copy's RTL and bench, from the copy's root.
# A run passes when poppy exits 0, which it does not after a failed RTL
# assertion, and the bench prints BENCH PASS.
define final_bench
	mkdir -p $(2)
	cd $(FINAL_SRC) && failed=0; run=0; \
	for args in $(final_bench_runs); do \
	    run=$$((run + 1)); log=$(2)/run_$$run.log; \
	    $(POPPY) sim $(SIM_OPTIONS) --top vtu_tb $(call design_files,$(FINAL_SRC)/design.json) $(final_bench_files) \
	        sim/fakeram_256x64.v sim/fakeram7_128x64.v $(SIM_CELLS) \
	        $$(echo $$args | tr '~' ' ') +case_root=$(1) +period_ns=0.8333 > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log || failed=$$((failed + 1)); \
	    echo "run $$run, $$(echo $$args | tr '~' ' '): $$(grep -E '^BENCH (PASS|FAIL)' $$log || echo 'no verdict')"; \
	done; \
	echo "$(3): $$run runs, $$failed fail"; \
	test $$run -gt 0 && test $$failed -eq 0
endef

.PHONY: final-bench final-bench-identity
final-bench: final-sources $(SIM_CELLS)
	$(call final_bench,$(FINAL_SRC)/tests/cases,$(FINAL_SIM)/bench,final bench)

final-bench-identity: final-identity-cases $(SIM_CELLS)
	$(call final_bench,$(FINAL_IDENTITY),$(FINAL_SIM)/identity,final bench on identity tables)

# ----------------------------------------------------------------------------
# Early exit and table probes on the copy
# ----------------------------------------------------------------------------

# Every run of the copy's design.json with the bench's probes bound into the
# stepping pipes, the extinction tables and the lane ports. A run passes
# when poppy exits 0 and the bench prints BENCH PASS, and at least one run
# must print the early-exit figure. The bench's probes print it first, and
# the design's own check (the final blocks of the stepping pipes, the only
# source of the figure in sign-off's runs) prints it after them: a run that
# prints it must print both, and they must agree.
FINAL_EXIT_LIMIT ?= 7

.PHONY: final-early-exit
final-early-exit: final-sources $(SIM_CELLS)
	mkdir -p $(FINAL_SIM)/early_exit
	cd $(FINAL_SRC) && failed=0; run=0; \
	for args in $(final_bench_runs); do \
	    run=$$((run + 1)); log=$(FINAL_SIM)/early_exit/run_$$run.log; \
	    $(POPPY) sim $(SIM_OPTIONS) --top vtu_tb $(call design_files,$(FINAL_SRC)/design.json) $(final_bench_files) \
	        sim/fakeram_256x64.v sim/fakeram7_128x64.v $(SIM_CELLS) +define+VTU_EARLY_EXIT \
	        $$(echo $$args | tr '~' ' ') +early_exit_limit=$(FINAL_EXIT_LIMIT) +period_ns=0.8333 > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log || { failed=$$((failed + 1)); echo "run $$run failed: $$(echo $$args | tr '~' ' ')"; }; \
	    lines=$$(grep -c '^FIGURE early_exit_cycles' $$log); \
	    probe=$$(grep -m1 '^FIGURE early_exit_cycles' $$log | awk '{print $$3}'); \
	    design=$$(grep '^FIGURE early_exit_cycles' $$log | tail -1 | awk '{print $$3}'); \
	    if [ $$lines -gt 0 ] && { [ $$lines -lt 2 ] || [ "$$probe" != "$$design" ]; }; then \
	        failed=$$((failed + 1)); \
	        echo "run $$run: the probes give $${probe:-none} cycles, the design's own check $${design:-none} ($$lines lines)"; \
	    fi; \
	done; \
	worst=$$(grep -h '^FIGURE early_exit_cycles' $(FINAL_SIM)/early_exit/run_*.log | awk '{print $$3}' | sort -n | tail -1); \
	drain=$$(grep -h '^FIGURE drain_broadcast_cycles' $(FINAL_SIM)/early_exit/run_*.log | awk '{print $$3}' | sort -n | tail -1); \
	echo "final early exit: $$run runs, $$failed fail, largest $${worst:-none} cycles (limit $(FINAL_EXIT_LIMIT))"; \
	echo "final drains: broadcast at the lanes L + $${drain:-none} at the latest"; \
	test $$failed -eq 0 && test -n "$$worst"
