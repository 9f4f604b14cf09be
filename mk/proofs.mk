# ============================================================================
# proofs.mk: proofs of the surviving mutants of both levels
# ============================================================================

PROOF_DIR := $(ROOT)/tests/proofs
PROOF_OUT ?= $(BUILD)/proofs
SBY       ?= sby

PROOFS ?= top_02_behind top_14_bank_enable top_17_drain lane_18_retired \
          lane_29_resume lane_96_wake_slot lane_109_test_saved

# Every task of a proof file runs, and each must end as its expect option
# says: a proof passes, a reach task reaches every cover, and a fault or a
# missing assumption gives a counterexample. sby exits non-zero on any other
# end, an undecided proof or a time-out included.
.PHONY: proofs
proofs:
	mkdir -p $(PROOF_OUT)
	$(PYTHON) $(PROOF_DIR)/mutate.py --rtl $(ROOT)/rtl --out $(PROOF_OUT)/src > /dev/null
	@failed=""; : > $(PROOF_OUT)/summary.txt; \
	for proof in $(PROOFS); do \
	    tasks=$$(cd $(PROOF_DIR) && $(SBY) --dumptasks $$proof.sby); \
	    case " $$(echo $$tasks) " in *" proof "*) ;; *) echo "$$proof: no task named proof"; failed="$$failed $$proof"; tasks="";; esac; \
	    for task in $$tasks; do \
	        start=$$(date +%s); \
	        (cd $(PROOF_DIR) && PROOF_SRC=$(PROOF_OUT)/src $(SBY) -f -d $(PROOF_OUT)/$${proof}_$$task $$proof.sby $$task) \
	            > $(PROOF_OUT)/$${proof}_$$task.log 2>&1; \
	        status=$$?; \
	        result=$$(cut -d' ' -f1 $(PROOF_OUT)/$${proof}_$$task/status 2>/dev/null || echo ERROR); \
	        line="$$proof $$task $$result $$(( $$(date +%s) - start )) s"; \
	        if [ $$status -ne 0 ]; then line="$$line, not as expected"; failed="$$failed $${proof}_$$task"; fi; \
	        echo "$$line" | tee -a $(PROOF_OUT)/summary.txt; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "make proofs: failed:$$failed"; exit 1; fi; \
	echo "make proofs: every proof passed and every fault was caught"
