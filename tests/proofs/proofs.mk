# Mutant proofs

PYTHON ?= python3
PROOFS_DIR ?= build/proofs
PROOF_COPIES := $(PROOFS_DIR)/copies

# Run one task of a proof and require its final status. A control must also
# fail on the assertion named in $(5), so that it shows the checked outputs
# can differ. Arguments: job, task, status, label, assertion.
define run_proof
	@echo "proofs: $(4) running"
	@PROOF_COPIES=$(PROOF_COPIES) sby -f --prefix $(PROOFS_DIR)/$(1) tests/proofs/$(1).sby $(2) \
	  > $(PROOFS_DIR)/$(1)_$(2).log 2>&1; \
	  read status code seconds < $(PROOFS_DIR)/$(1)_$(2)/status || status=ERROR; \
	  if [ "$$status" != "$(3)" ]; then \
	    echo "proofs: $(4) $$status, $(3) required"; tail -5 $(PROOFS_DIR)/$(1)_$(2).log; exit 1; fi; \
	  $(if $(5),if ! grep -qE "failed assertion $(5) " $(PROOFS_DIR)/$(1)_$(2).log; then \
	    echo "proofs: $(4) failed on another assertion"; grep "failed assertion" $(PROOFS_DIR)/$(1)_$(2).log; exit 1; fi;) \
	  echo "proofs: $(4) $$status in $$seconds s"
endef

mutant-proofs:
	@mkdir -p $(PROOFS_DIR)
	$(PYTHON) tests/proofs/make_mutants.py --rtl rtl --out $(PROOF_COPIES)
	$(call run_proof,nco,lanes8,PASS,nco lanes 8)
	$(call run_proof,nco,lanes4,PASS,nco lanes 4)
	$(call run_proof,nco,control,FAIL,nco control,nco_miter\.(cos|sin)_equal)
	$(call run_proof,sched,proof,PASS,scheduler)
	$(call run_proof,sched,late,FAIL,scheduler late sampling,sched_miter\.readback_equal)
	$(call run_proof,lane,lanes8,PASS,lane lanes 8)
	$(call run_proof,lane,lanes4,PASS,lane lanes 4)
	$(call run_proof,lane,control,FAIL,lane control,lane_miter\.sampled_equal)
	$(call run_proof,snapshot,lanes8,PASS,snapshot load lanes 8)
	$(call run_proof,snapshot,lanes4,PASS,snapshot load lanes 4)
	$(call run_proof,snapshot,early,FAIL,snapshot load early,snapshot_check\.load_without_step)
	$(call run_proof,capture,proof,PASS,read capture)
	$(call run_proof,capture,control,FAIL,read capture control,capture_miter\.read_data_equal)

# STATUS.ROW_CLIPPED's set term reads tp_valid, which a mutant drops without
# a failing case: with no word on the east port, kind and tag are 0
east-proof:
	@mkdir -p $(PROOFS_DIR)
	$(call run_proof,east,proof,PASS,east port idle words)
	$(call run_proof,east,control,FAIL,east port control,east_check\.no_readback)

# STATUS.QUEUE_STALL's set term in the write branch is 0 whenever a STATUS
# write takes effect, so a mutant that drops it or lets the clear win fails
# no case
queue-stall-proof:
	@mkdir -p $(PROOFS_DIR)
	$(PYTHON) tests/proofs/make_mutants.py --rtl rtl --out $(PROOF_COPIES)
	$(call run_proof,queue_stall,lanes8,PASS,queue stall lanes 8)
	$(call run_proof,queue_stall,lanes4,PASS,queue stall lanes 4)
	$(call run_proof,queue_stall,control,FAIL,queue stall control,queue_stall_check\.no_stall_after_transfer)
