# tsp build

TOP := tsp
BUILD ?= build/tsp
THREADS ?= 8
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FUNC_SDC := constraints/tsp_func.sdc
SHIFT_SDC := constraints/tsp_shift.sdc
LAYOUT_SDC := constraints/tsp_layout.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOW_COMMON := flow/config.tcl flow/setup.tcl $(SDC_FILES)
FLOW_ENV = BUILD_DIR=$(BUILD) THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)

.PHONY: ci synth floorplan pdn global place ci-flow eqcheck early check-floorplan picture clean-flow
.DELETE_ON_ERROR:

include tools/tools.mk
include tb/bench.mk

# Continuous integration: the bench, then the flow through global placement
# with its checks, the equivalence proof and sign-off's early checks
ci: model-test bench bench-lanes4 bench-selfcheck ci-flow eqcheck early check-floorplan

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global: $(BUILD)/4_global.odb
place: $(BUILD)/5_place.odb

# Layout stages: each reads the one before and saves a database and a DEF
define stage
	@mkdir -p $(BUILD)/logs
	@echo "layout: $(basename $(notdir $@))"
	$(FLOW_ENV) $(LAYOUT_RUN) $(1) > $(BUILD)/logs/$(basename $(notdir $@)).log 2>&1 \
	  || (tail -20 $(BUILD)/logs/$(basename $(notdir $@)).log; exit 1)
	@grep -E "^(floorplan|scan|Design area|worst slack|tns)" $(BUILD)/logs/$(basename $(notdir $@)).log || true
endef

$(BUILD)/2_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON)
	$(call stage,flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call stage,flow/pdn.tcl)

$(BUILD)/4_global.odb $(BUILD)/4_global.v &: $(BUILD)/3_pdn.odb flow/place_global.tcl flow/scan.tcl $(FLOW_COMMON)
	$(call stage,flow/place_global.tcl)

$(BUILD)/5_place.odb: $(BUILD)/4_global.odb flow/place_detail.tcl $(FLOW_COMMON)
	$(call stage,flow/place_detail.tcl)

# Checks of the flow through global placement: constraints that match
# nothing or leave endpoints open, macros off the rules, loose supplies
$(BUILD)/4_global.checked: $(BUILD)/4_global.odb flow/check.tcl tests/cases/layout_check_bad.sdc
	@for mode in func shift; do \
	  echo "check: $$mode mode"; \
	  MODE_SDC=constraints/tsp_$$mode.sdc $(FLOW_ENV) $(LAYOUT_RUN) flow/check.tcl > $(BUILD)/logs/check_$$mode.log 2>&1; \
	  status=$$?; grep -E "^check:" $(BUILD)/logs/check_$$mode.log; \
	  if [ $$status -ne 0 ] || grep -q "STA-0[0-9]*\] .* not found" $(BUILD)/logs/check_$$mode.log; then \
	    grep -E "not found|Error" $(BUILD)/logs/check_$$mode.log; echo "check: $$mode mode FAILED"; exit 1; fi; \
	done
	@echo "check: the faults in tests/cases/layout_check_bad.sdc must fail"
	@MODE_SDC=tests/cases/layout_check_bad.sdc $(FLOW_ENV) $(LAYOUT_RUN) flow/check.tcl > $(BUILD)/logs/check_bad.log 2>&1; \
	  status=$$?; grep -E "^check: FAIL|not found" $(BUILD)/logs/check_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "STA-0[0-9]*\] .* not found" $(BUILD)/logs/check_bad.log; then \
	    echo "check: the faulty constraints passed"; exit 1; fi
	@touch $@

ci-flow: $(BUILD)/4_global.checked

eqcheck: equiv-check

# Sign-off's early checks on the placed layout
early: $(BUILD)/5_place.def
	signoff run signoff/tsp.toml -D build=$(BUILD) --early $(BUILD)/5_place.def

$(BUILD)/5_place.def: $(BUILD)/5_place.odb

# The floorplan check must pass on the layout and fail on the bad settings
check-floorplan: $(BUILD)/5_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/5_place.def --floorplan-def $(BUILD)/2_floorplan.def \
	  --config flow/config.tcl
	@echo "check-floorplan: the bad settings in tests/cases/floorplan_bad_config.tcl must fail"
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/5_place.def --floorplan-def $(BUILD)/2_floorplan.def \
	  --config tests/cases/floorplan_bad_config.tcl > $(BUILD)/logs/check_floorplan_bad.log; then \
	  echo "check-floorplan: the bad settings passed"; exit 1; fi
	@grep -c FAIL $(BUILD)/logs/check_floorplan_bad.log | sed 's/^/check-floorplan: bad settings failed /'

# Layout picture of the placement
picture: $(BUILD)/5_place.def
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) STAGE=5_place openroad -exit scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)
