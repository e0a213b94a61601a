# Release 1.2: functional ECO on the routed release 1.1 layout
#
# The release's RTL, bench and scripts stay as they are, so that $(BUILD)
# rebuilds the release 1.1 database. The ECO's RTL and bench change is a
# patch, applied to a copy in $(ECO_SRC). The ECO itself is a script on the
# release's routed database.

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
# The change, as a patch to the sources; none leaves the copy as it is
ECO_PATCH ?=
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH := $(ECO_BUILD)/synth/$(TOP).v
ECO_SIGNOFF_DIR := build/signoff/tsp_eco

# SHA-256 of release 1.1's final DEF, which the ECO starts from
RELEASE_DEF_SHA := 129220ca2708

ECO_ENV = ECO_START=$(BUILD)/final.odb ECO_PLAN=$(ECO_BUILD)/plan.tcl BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS) \
  LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

.PHONY: eco-source eco-bench eco-start eco-start-selftest eco-plan eco-plan-selftest eco-layout eco-signoff eco-signoff-ci \
  eco-paths eco-picture eco-release

# Patched copy of the sources and its design file
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) design.json scripts/eco_design.py $(shell git ls-files rtl model tb tests/cases 2>/dev/null)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests && cp -r tests/cases $(ECO_SRC)/tests/
	$(if $(ECO_PATCH),patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $(ECO_PATCH))
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) -o $@

# The patched bench, in the copy: the model's tests, the cases against the
# model, and every case at 8 and at 4 lanes
eco-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk model-test cases bench bench-lanes4 bench-selfcheck \
	  BENCH_DIR=$(abspath $(ECO_BUILD))/bench

# The start: the rebuilt release 1.1 layout, which must be the released one
eco-start: $(ECO_BUILD)/start.checked

define check_start
	sha=$$(sha256sum $(1) | cut -c1-12); \
	if [ "$$sha" != "$(RELEASE_DEF_SHA)" ]; then \
	  echo "eco: $(1) has SHA-256 $$sha, not release 1.1's $(RELEASE_DEF_SHA): the start differs from the release"; exit 1; fi
endef

$(ECO_BUILD)/start.checked: $(BUILD)/final.def
	@mkdir -p $(ECO_BUILD)
	@$(call check_start,$<)
	@echo "eco: $< is release 1.1's final DEF ($(RELEASE_DEF_SHA))"
	@touch $@

# Reference netlist of the patched RTL, from the same synthesis
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_SYNTH): $(ECO_DESIGN) $(SYNTH_INPUTS)
	$(call synthesize,$(ECO_BUILD),$(ECO_RTL_FILES))

# The logic to add and change, from the released and the new netlists. The
# change must give these points and no others: the new flag register, and the
# data input of the tag's bit 4 on the east port.
ECO_POINTS := u_reint.result_clipped$$_DFF_P_ u_tx_east.tp_tag[4]$$_DFF_PP0_/D
eco-plan: $(ECO_BUILD)/plan.tcl

$(ECO_BUILD)/plan.json $(ECO_BUILD)/plan.tcl &: $(ECO_BUILD)/start.checked $(ECO_SYNTH) scripts/eco_plan.py scripts/checks/netlist.py
	$(PYTHON) scripts/eco_plan.py --released $(BUILD)/final.v --reference $(ECO_SYNTH) --def $(BUILD)/final.def \
	  $(foreach point,$(ECO_POINTS),--expect '$(point)') -o $(ECO_BUILD)/plan.json --tcl $(ECO_BUILD)/plan.tcl \
	  --report $(ECO_BUILD)/plan.txt

# The planner must flag a released netlist with a planted fault, and must not
# take a changed point where the reference is release 1.1's own netlist
eco-plan-selftest: $(ECO_BUILD)/start.checked $(ECO_SYNTH)
	$(PYTHON) tests/checks/eco_plan_bad.py --released $(BUILD)/final.v --reference $(ECO_SYNTH) --def $(BUILD)/final.def \
	  --folder $(ECO_BUILD)/plan_selftest
	@echo "eco: release 1.1's own netlist as the reference must give no point"
	$(PYTHON) scripts/eco_plan.py --released $(BUILD)/final.v --reference $(BUILD)/synth/$(TOP).v \
	  -o $(ECO_BUILD)/plan_selftest/control.json --report $(ECO_BUILD)/plan_selftest/control.txt
	@grep -qE "changed points: 0$$" $(ECO_BUILD)/plan_selftest/control.txt \
	  && grep -qE "added registers: 0$$" $(ECO_BUILD)/plan_selftest/control.txt \
	  || (echo "eco: the control plan found a change"; exit 1)

# A start that is not the release must stop the ECO: a copy of the release
# DEF with one placement changed
eco-start-selftest: $(BUILD)/final.def
	@mkdir -p $(ECO_BUILD)/start_selftest
	sed '0,/ PLACED ( 10080 11340 ) N ;/s// PLACED ( 10080 11340 ) FS ;/' $< > $(ECO_BUILD)/start_selftest/final.def
	@if ( $(call check_start,$(ECO_BUILD)/start_selftest/final.def) ); then echo "eco: a changed start passed"; exit 1; fi
	@echo "eco: the changed start was refused"

# Patch the routed release, then repair timing and clock slew around it
$(ECO_BUILD)/9_patch.odb: $(ECO_BUILD)/plan.tcl flow/eco_patch.tcl flow/repair.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "layout: 9_patch"
	$(ECO_ENV) $(LAYOUT_RUN) flow/eco_patch.tcl > $(ECO_BUILD)/logs/9_patch.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/9_patch.log; exit 1)
	@grep -E "^eco:" $(ECO_BUILD)/logs/9_patch.log

$(ECO_BUILD)/10_repair.odb: $(ECO_BUILD)/9_patch.odb flow/eco_repair.tcl flow/repair.tcl $(FLOW_COMMON)
	@echo "layout: 10_repair"
	$(ECO_ENV) $(LAYOUT_RUN) flow/eco_repair.tcl > $(ECO_BUILD)/logs/10_repair.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/10_repair.log; exit 1)
	@grep -E "^(eco:|worst slack)" $(ECO_BUILD)/logs/10_repair.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/10_repair.odb flow/final.tcl $(FLOW_COMMON)
	@echo "layout: final"
	FINAL_FROM=10_repair $(ECO_ENV) $(LAYOUT_RUN) flow/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/final.log; exit 1)
	@grep -E "^(worst slack|tns)" $(ECO_BUILD)/logs/final.log

eco-layout: $(ECO_BUILD)/final.gds

# Sign-off of the ECO, then its views and the project's own checks. The
# ECO's layout files are made by the rules above, so the recursive calls
# take them as they stand, without the block's own layout stages, and move
# this file's own rules aside.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LAYOUT_STAGES=no ECO_BUILD=$(ECO_BUILD)/unused \
  SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) CHECKS_DIR=build/checks_eco CHECK_SYNTH_NETLIST=$(ECO_SYNTH) CHECK_DESIGN=$(ECO_DESIGN)

eco-signoff: $(ECO_BUILD)/final.gds $(ECO_SYNTH)
	signoff run signoff/tsp_eco.toml -D build=$(BUILD) -D eco=$(ECO_BUILD) $(ECO_SIGNOFF_ARGS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-paths eco-picture
	$(ECO_MAKE) views
	$(ECO_MAKE) checks

# The flag's worst paths in sign-off's timing: into the new register and
# into the tag's bit 4, then every path through the new register's scan links
ECO_ENDS := u_reint.result_clipped$$_DFF_P_/D u_tx_east.tp_tag[4]$$_DFF_PP0_/D

eco-paths:
	$(PYTHON) scripts/eco_paths.py --signoff $(ECO_SIGNOFF_DIR) $(foreach end,$(ECO_ENDS),--end '$(end)') \
	  > $(ECO_BUILD)/paths.txt; status=$$?; cat $(ECO_BUILD)/paths.txt; exit $$status
	$(PYTHON) scripts/eco_paths.py --signoff $(ECO_SIGNOFF_DIR) --end 'u_reint.result_clipped$$_DFF_P_/SCD' \
	  --start 'u_reint.result_clipped$$_DFF_P_/Q' > $(ECO_BUILD)/scan_paths.txt; status=$$?; cat $(ECO_BUILD)/scan_paths.txt; exit $$status

eco-picture: $(ECO_BUILD)/final.def
	$(KLAYOUT_PYTHON) scripts/picture_eco.py --start $(BUILD)/final.def --def $(ECO_BUILD)/final.def \
	  --out $(ECO_BUILD)/tsp_eco.png

# The ECO's bench in sign-off's CI groups
eco-signoff-ci: $(ECO_DESIGN)
	signoff run signoff/tsp_eco.toml -D eco=$(ECO_BUILD) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/eco_ci

# Release 1.2 from a clean clone: the release 1.1 base, the ECO, its
# sign-off at the release bars with the views, and the own checks
eco-release:
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory eco-start-selftest
	$(MAKE) --no-print-directory eco-plan-selftest
	$(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_ARGS=--release
