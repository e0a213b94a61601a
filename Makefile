# tsp build

TOP := tsp
BUILD ?= build/tsp
THREADS ?= 8
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Speed grades: the layout is built for the 140 MHz grade and signed off at
# 120 MHz and at 140 MHz. Every session that reads the function-mode
# constraints takes the period from TSP_PERIOD (constraints/tsp_grade.sdc).
# A period left in the environment is not taken: only a TSP_PERIOD on make's
# command line overrides the layout's grade.
PERIOD_120 := 8.333
PERIOD_140 := 7.143
LAYOUT_PERIOD := $(PERIOD_140)
TSP_PERIOD := $(LAYOUT_PERIOD)
export TSP_PERIOD

FUNC_SDC := constraints/tsp_func.sdc
SHIFT_SDC := constraints/tsp_shift.sdc
LAYOUT_SDC := constraints/tsp_layout.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOW_COMMON = flow/config.tcl flow/setup.tcl $(SDC_FILES) $(LAYOUT_HOOKS) $(PERIOD_STAMP)
FLOW_ENV = BUILD_DIR=$(BUILD) THREADS=$(THREADS) NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# The period that synthesis and layout were built for. The file changes only
# when the period does, so that a build at another period starts again.
PERIOD_STAMP = $(BUILD)/period

$(PERIOD_STAMP): FORCE
	@mkdir -p $(BUILD)
	@echo "$(TSP_PERIOD)" | cmp -s - $@ || echo "$(TSP_PERIOD)" > $@

FORCE:

.PHONY: FORCE ci design-grade signoff-ci signoff release check-pins check-pins-placed hold-cells area-classes hold-gap grade-timing synth floorplan pdn global place cts route final gds eco views views-check pin-table ci-flow equivalence early check-floorplan picture spares-picture measure mutant-proofs clean-flow
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include tools/tools.mk
include tb/bench.mk
include tests/bench_more.mk
include scripts/checks/checks.mk
include scripts/checks/scan_order.mk
include tests/proofs/proofs.mk
include scripts/density.mk
include eco/eco.mk

# Continuous integration: the model and its cases, the bench at both lane
# counts with its bad inputs, sign-off's CI groups, the mutants of the clip
# flag and of STATUS.ROW_CLIPPED with the east port's proof, then the flow
# through global placement with its checks, the scan order by clock branch,
# the equivalence proof,
# sign-off's early checks, the metal ECO's splice check, the revision check,
# the ECO targets' stop on other sources, and the runs beside the bench's
# list: two reset seeds, every run at the 140 MHz grade's period, the queue
# stall case's bad copy, every run with the SRAM pin watchers and the reset
# case on the asynchronous reset synchronizer of release 1.7, which must fail.
# Every step runs, and the last line counts the passed and failed ones.
CI_STEPS := design-grade model-test cases bench bench-lanes4 bench-selfcheck signoff-ci clip-mutants row-clipped-mutants east-proof \
  ci-flow check-scan-order equivalence early check-floorplan check-pins-placed eco-splice-selftest revision-check revision-selftest \
  eco-guard-selftest bench-also bench-period bench-stall-selfcheck bench-sram-watch bench-reset-selfcheck

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	test -z "$$failures" || echo "ci: failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off's CI groups, with mutants and coverage from RTL freeze on
signoff-ci:
	signoff run signoff/tsp.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	signoff run signoff/tsp_140.toml --only lock,design,bench --out build/signoff/ci_140

# The 140 MHz grade's design description is design.json at 7.143 ns, written
# by scripts/design_grade.py; the committed file must be what it writes, and
# a copy at another period must fail
design-grade:
	$(PYTHON) scripts/design_grade.py --period $(PERIOD_140) --out design_140.json --check
	@mkdir -p build/checks
	@sed 's/"period_ns": 7.143/"period_ns": 7.0/' design_140.json > build/checks/design_140_bad.json
	@if $(PYTHON) scripts/design_grade.py --period $(PERIOD_140) --out build/checks/design_140_bad.json --check; then \
	  echo "design-grade: a copy at 7.0 ns passed"; exit 1; fi

# Whole sign-off: the layout to GDS, the sign-off command at both speed
# grades side by side (one after the other with --record, since both write
# runs/signoff.csv), each with SIGNOFF_ARGS and its log beside its report,
# then the views of both grades and the project's own checks. The checks
# run at 140 MHz, and the views' timing and the reset clear's timing, the
# checks that the period moves, at 120 MHz too. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_GRADES := tsp tsp_140

# Sign off each configuration $(1) with the arguments $(2), side by side, or
# one after the other for --record, which writes the shared table of figures
define signoff_grades
	@mkdir -p build/signoff
	@status=0; pids=""; for grade in $(1); do \
	  echo "signoff: $$grade, log in build/signoff/$$grade.log"; \
	  if [ -n "$(filter --record,$(2))" ]; then \
	    signoff run signoff/$$grade.toml $(2) > build/signoff/$$grade.log 2>&1 || status=1; \
	  else \
	    signoff run signoff/$$grade.toml $(2) > build/signoff/$$grade.log 2>&1 & pids="$$pids $$!"; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(1); do echo "signoff: $$grade"; grep -vE "^ +note:" build/signoff/$$grade.log; done; \
	test $$status -eq 0
endef

signoff: $(BUILD)/final.gds
	$(call signoff_grades,$(SIGNOFF_GRADES),-D build=$(BUILD) $(SIGNOFF_ARGS))
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory checks TSP_PERIOD=$(PERIOD_140) SIGNOFF_DIR=build/signoff/tsp_140 CHECKS_DIR=build/checks/tsp_140
	$(MAKE) --no-print-directory checks-view-timing checks-reset-timing TSP_PERIOD=$(PERIOD_120) SIGNOFF_DIR=build/signoff/tsp \
	  CHECKS_DIR=build/checks/tsp

# Release: the revision check, the bench at both lane counts and at the
# 140 MHz grade's period with its runs beside the list and its bad inputs,
# the mutants of STATUS.QUEUE_STALL and their proof, the layout
# signed off at both grades at the release bars with its views and own
# checks, then the die, rows and pins against release 1.2, the scan order of
# the final netlist, the hold cells, the area by class, the hold gap to
# sign-off by class, the spare picture, the kit's extra DRC rules, which the
# release bars leave out at this size (DRC_JOBS rule decks at a time), and
# the endpoint classes at 140 MHz
DRC_JOBS ?= 12

release:
	$(MAKE) --no-print-directory revision-check model-test bench bench-lanes4 bench-selfcheck
	$(MAKE) --no-print-directory bench-also bench-period bench-stall-selfcheck bench-sram-watch bench-reset-selfcheck
	$(MAKE) --no-print-directory queue-stall-mutants queue-stall-proof
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS="--release $(SIGNOFF_ARGS)"
	$(MAKE) --no-print-directory check-pins hold-cells area-classes hold-gap
	$(MAKE) --no-print-directory check-scan-order SCAN_ORDER_NETLIST=$(BUILD)/final.v
	$(MAKE) --no-print-directory spares-picture SPARES_PICTURE=$(BUILD)/tsp_spares.png
	signoff run signoff/tsp.toml -D build=$(BUILD) --only drc -j $(DRC_JOBS) --out build/signoff/tsp_drc_extra
	$(MAKE) --no-print-directory grade-timing SIGNOFF_DIR=build/signoff/tsp_140 GRADE_PERIOD=$(PERIOD_140)

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global: $(BUILD)/4_global.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds
eco: $(BUILD)/8_eco.odb

# Layout stages: each reads the one before and saves a database and a DEF
define stage
	@mkdir -p $(BUILD)/logs
	@echo "layout: $(basename $(notdir $@))"
	$(FLOW_ENV) $(LAYOUT_RUN) $(1) > $(BUILD)/logs/$(basename $(notdir $@)).log 2>&1 \
	  || (tail -20 $(BUILD)/logs/$(basename $(notdir $@)).log; exit 1)
	@grep -E "^(floorplan|scan|revision|final|Design area|worst slack|tns)" $(BUILD)/logs/$(basename $(notdir $@)).log || true
endef

# A folder whose layout another flow made (an ECO's) sets LAYOUT_STAGES=no,
# so that its views and checks take its final DEF as it stands
LAYOUT_STAGES ?= yes
ifeq ($(LAYOUT_STAGES),yes)
$(BUILD)/2_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON)
	$(call stage,flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call stage,flow/pdn.tcl)

$(BUILD)/4_global.odb $(BUILD)/4_global.v &: $(BUILD)/3_pdn.odb flow/place_global.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON)
	$(call stage,flow/place_global.tcl)

$(BUILD)/5_place.odb: $(BUILD)/4_global.odb flow/place_detail.tcl $(FLOW_COMMON)
	$(call stage,flow/place_detail.tcl)

$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb flow/cts.tcl flow/hold.tcl flow/sram_clock.tcl $(FLOW_COMMON)
	$(call stage,flow/cts.tcl)

$(BUILD)/7_route.odb: $(BUILD)/6_cts.odb flow/route.tcl flow/spares.tcl $(FLOW_COMMON)
	$(call stage,flow/route.tcl)

# Timing ECO on the extracted routed design: repair, then route the touched nets again
$(BUILD)/8_eco.odb: $(BUILD)/7_route.odb flow/eco.tcl flow/repair.tcl flow/hold.tcl $(FLOW_COMMON)
	$(call stage,flow/eco.tcl)

$(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/8_eco.odb flow/final.tcl $(FLOW_COMMON)
	$(call stage,flow/final.tcl)
endif

# GDS: the cells' and SRAM's layouts merged under the routed DEF, with a
# run-time technology file that names the LEFs by full path. The SRAM's LEF
# names empty placeholder cells of its bit array, which have no layout.
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
.PRECIOUS: %/klayout.lyt
%/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	sed -e 's|<map-file>.*</map-file>|<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>|' \
	  -e 's|<lef-files></lef-files>|<lef-files>$(PLATFORM_DIR)/lef/sg13g2_tech.lef</lef-files><lef-files>$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef</lef-files><lef-files>$(PLATFORM_DIR)/lef/$(SRAM).lef</lef-files>|' $< > $@

%/final.gds: %/final.def %/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$*/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$*/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $*/logs/gds.log 2>&1 || (tail -20 $*/logs/gds.log; exit 1)

# Hand-off views of the routed block. Each router session loads only what its
# view needs, and a timing view has its own corner alone.
VIEWS := $(BUILD)/views
VIEW_LIBS := $(VIEWS)/$(TOP)_slow_1p08V_125C.lib $(VIEWS)/$(TOP)_fast_1p32V_m40C.lib
# Constraints of each grade and mode
VIEW_MODES := func_120 shift_120 func_140 shift_140
VIEW_SDCS := $(foreach view,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(view).sdc)
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEW_LIBS) $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v \
  $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef $(VIEW_SDCS) $(VIEWS)/$(TOP).pins
MODEL_SDC := $(BUILD)/views_model.sdc

views: $(VIEW_FILES)

define view_session
	@mkdir -p $(VIEWS) $(BUILD)/logs
	@echo "views: $(1)"
	$(2) VIEW=$(1) VIEWS_DIR=$(VIEWS) MODEL_SDC=$(MODEL_SDC) NOMINAL_SPEF=$(NOMINAL_SPEF) $(FLOW_ENV) $(LAYOUT_RUN) flow/views.tcl \
	  > $(BUILD)/logs/views_$(1).log 2>&1 || (tail -20 $(BUILD)/logs/views_$(1).log; exit 1)
endef

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v &: $(BUILD)/final.def flow/views.tcl
	$(call view_session,netlist)

$(VIEWS)/$(TOP).lef: $(BUILD)/final.def flow/views.tcl
	$(call view_session,abstract)

$(VIEWS)/$(TOP)_%_120.sdc: $(BUILD)/final.def flow/views.tcl $(SDC_FILES)
	$(call view_session,$*_120,TSP_PERIOD=$(PERIOD_120))

$(VIEWS)/$(TOP)_%_140.sdc: $(BUILD)/final.def flow/views.tcl $(SDC_FILES)
	$(call view_session,$*_140,TSP_PERIOD=$(PERIOD_140))

# The timing views read the function constraints without set_driving_cell.
# Their arcs do not depend on the period.
$(MODEL_SDC): $(VIEWS)/$(TOP)_func_140.sdc
	grep -v '^set_driving_cell ' $< > $@
	@if grep -q driving_cell $@; then echo "views: set_driving_cell is left in $@"; rm $@; exit 1; fi

# Guard band of the timing views. Their tables differ from the block's own
# timing at the ports by up to 2 ps, so each check is made 5 ps harder and
# the clock-to-output arcs 5 ps later for setup and earlier for hold.
VIEW_GUARD_NS := 0.005

define timing_view
	$(call view_session,$(1))
	@grep -E "^worst slack" $(BUILD)/logs/views_$(1).log
	$(PYTHON) scripts/guard_liberty.py $(BUILD)/views_raw_$(TOP)_$(2).lib $(VIEWS)/$(TOP)_$(2).lib --guard-ns $(VIEW_GUARD_NS)
endef

# Nominal parasitics of the routed block, extracted by OpenROAD from the DEF.
# The router's own extraction gave a median net resistance of 0.16 times
# OpenROAD's with the same rules, since it counts too little of the vias.
NOMINAL_SPEF := $(BUILD)/views_nominal.spef
EXTRACT_RUN := openroad -no_splash -no_init -exit

$(NOMINAL_SPEF): $(BUILD)/final.def flow/extract.tcl flow/config.tcl
	@echo "views: nominal parasitics"
	DEF=$< SPEF=$@ THREADS=$(THREADS) $(EXTRACT_RUN) flow/extract.tcl > $(BUILD)/logs/extract.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/extract.log; exit 1)

$(VIEWS)/$(TOP)_slow_1p08V_125C.lib $(VIEWS)/$(TOP)_slow.spef &: $(BUILD)/final.def flow/views.tcl $(MODEL_SDC) $(NOMINAL_SPEF) \
  scripts/guard_liberty.py
	$(call timing_view,slow,slow_1p08V_125C)

$(VIEWS)/$(TOP)_fast_1p32V_m40C.lib $(VIEWS)/$(TOP)_fast.spef &: $(BUILD)/final.def flow/views.tcl $(MODEL_SDC) $(NOMINAL_SPEF) \
  scripts/guard_liberty.py
	$(call timing_view,fast,fast_1p32V_m40C)

$(VIEWS)/$(TOP).pins: $(BUILD)/final.def scripts/pin_order.py
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/pin_order.py $< -o $@

# Pin table of the integration notes, from the views of both grades of the
# run named by RUN
pin-table: $(VIEWS)/$(TOP)_func_120.sdc $(VIEWS)/$(TOP)_func_140.sdc $(VIEWS)/$(TOP)_shift_140.sdc
	@test -n "$(RUN)" || (echo "pin-table: name the run, as RUN='run 10'"; exit 1)
	$(PYTHON) scripts/pin_table.py --def $(BUILD)/final.def --func-sdc $(VIEWS)/$(TOP)_func_120.sdc \
	  --func-sdc $(VIEWS)/$(TOP)_func_140.sdc --shift-sdc $(VIEWS)/$(TOP)_shift_140.sdc --run "$(RUN)" -o doc/pins.rst

# Read every view back against the layout that sign-off judged, then one bad
# copy of each, which must fail on its fault
VIEW_CHECKS := $(BUILD)/view_checks
VIEW_READ = $(KLAYOUT_PYTHON) scripts/check_views.py --def $(BUILD)/final.def --gds $(BUILD)/final.gds \
  --stdcell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
VIEW_TIMER = VIEW_NETLIST=$(VIEWS)/$(TOP).v $(CHECK_TIMER) flow/check_views.tcl

views-check: SELFTEST_DIR := $(VIEW_CHECKS)
views-check: $(VIEW_FILES) flow/check_views.tcl scripts/checks/endpoints.tcl scripts/check_views.py tests/checks/views_bad.py
	@rm -rf $(VIEW_CHECKS) && mkdir -p $(VIEW_CHECKS)
	@echo "views: reading the netlist, parasitics and constraints in the timer"
	@for corner in slow fast; do for mode in $(VIEW_MODES); do \
	  VIEW_CORNER=$$corner VIEW_SPEF=$(VIEWS)/$(TOP)_$$corner.spef VIEW_SDC=$(VIEWS)/$(TOP)_$$mode.sdc \
	    $(VIEW_TIMER) > $(VIEW_CHECKS)/timer_$${corner}_$$mode.log 2>&1 & \
	done; done; wait
	$(VIEW_READ) --views $(VIEWS) --report $(SIGNOFF_DIR)/report.json \
	  $(foreach corner,slow fast,$(foreach mode,$(VIEW_MODES),--timer-log $(VIEW_CHECKS)/timer_$(corner)_$(mode).log))
	@echo "views: bad copies in $(VIEW_CHECKS)/bad must fail"
	@$(KLAYOUT_PYTHON) tests/checks/views_bad.py $(VIEWS) $(SIGNOFF_DIR)/report.json $(VIEW_CHECKS)/bad
	$(call must_fail,source,$(VIEW_READ) --views $(VIEW_CHECKS)/bad --only source --report $(VIEW_CHECKS)/bad/report.json,final.def is not the file that sign-off judged)
	$(call must_fail,gds,$(VIEW_READ) --views $(VIEW_CHECKS)/bad --only gds,differs from|TopMetal2 is not empty)
	$(call must_fail,lef,$(VIEW_READ) --views $(VIEW_CHECKS)/bad --only lef,lacks port scan_in.3.|tp_valid is on Metal2|shapes on TopMetal2)
	$(call must_fail,liberty,$(VIEW_READ) --views $(VIEW_CHECKS)/bad --only liberty,afe_data.5. lacks its setup_rising arc)
	$(call must_fail,netlist,$(VIEW_READ) --views $(VIEW_CHECKS)/bad --only netlist,tsp.v differs from the layout: 1 instances missing)
	$(call must_fail,pins,$(VIEW_READ) --views $(VIEW_CHECKS)/bad --only pins,pin order has tp_kind at ..north)
	@VIEW_CORNER=slow VIEW_SPEF=$(VIEW_CHECKS)/bad/$(TOP)_slow_bad.spef VIEW_SDC=$(VIEWS)/$(TOP)_func_140.sdc \
	  $(VIEW_TIMER) > $(VIEW_CHECKS)/timer_bad_spef.log 2>&1 || true
	$(call must_fail,spef,$(VIEW_READ) --views $(VIEWS) --only timer --timer-log $(VIEW_CHECKS)/timer_bad_spef.log,afe_cfg_renamed)
	@VIEW_CORNER=slow VIEW_SPEF=$(VIEWS)/$(TOP)_slow.spef VIEW_SDC=$(VIEW_CHECKS)/bad/$(TOP)_func_140_bad.sdc \
	  $(VIEW_TIMER) > $(VIEW_CHECKS)/timer_bad_sdc.log 2>&1 || true
	$(call must_fail,sdc,$(VIEW_READ) --views $(VIEWS) --only timer --timer-log $(VIEW_CHECKS)/timer_bad_sdc.log,sources another file)
	$(call must_fail,pin_order,$(PYTHON) scripts/pin_order.py tests/checks/pin_order_bad.def -o $(VIEW_CHECKS)/bad/pins,touches no edge)
	@echo "views: every bad copy failed on its fault"

# Checks of the flow through global placement: constraints that match
# nothing or leave endpoints open, macros off the rules, loose supplies
$(BUILD)/4_global.checked: $(BUILD)/4_global.odb flow/check.tcl scripts/checks/endpoints.tcl tests/checks/layout_check_bad.sdc
	@for mode in func shift; do \
	  echo "check: $$mode mode"; \
	  MODE_SDC=constraints/tsp_$$mode.sdc $(FLOW_ENV) $(LAYOUT_RUN) flow/check.tcl > $(BUILD)/logs/check_$$mode.log 2>&1; \
	  status=$$?; grep -E "^check:" $(BUILD)/logs/check_$$mode.log; \
	  if [ $$status -ne 0 ] || grep -q "STA-0[0-9]*\] .* not found" $(BUILD)/logs/check_$$mode.log; then \
	    grep -E "not found|Error" $(BUILD)/logs/check_$$mode.log; echo "check: $$mode mode FAILED"; exit 1; fi; \
	done
	@echo "check: the faults in tests/checks/layout_check_bad.sdc must fail"
	@MODE_SDC=tests/checks/layout_check_bad.sdc $(FLOW_ENV) $(LAYOUT_RUN) flow/check.tcl > $(BUILD)/logs/check_bad.log 2>&1; \
	  status=$$?; grep -E "^check: FAIL|not found" $(BUILD)/logs/check_bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "STA-0[0-9]*\] .* not found" $(BUILD)/logs/check_bad.log; then \
	    echo "check: the faulty constraints passed"; exit 1; fi
	@touch $@

ci-flow: $(BUILD)/4_global.checked

equivalence: equiv-check

# Sign-off's early checks on the placed layout
early: $(BUILD)/5_place.def
	signoff run signoff/tsp.toml -D build=$(BUILD) --early $(BUILD)/5_place.def

$(BUILD)/5_place.def: $(BUILD)/5_place.odb

# The floorplan check must pass on the layout and fail on the bad settings
check-floorplan: $(BUILD)/5_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/5_place.def --floorplan-def $(BUILD)/2_floorplan.def \
	  --config flow/config.tcl
	@echo "check-floorplan: the bad settings in tests/checks/floorplan_bad_config.tcl must fail"
	@if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/5_place.def --floorplan-def $(BUILD)/2_floorplan.def \
	  --config tests/checks/floorplan_bad_config.tcl > $(BUILD)/logs/check_floorplan_bad.log; then \
	  echo "check-floorplan: the bad settings passed"; exit 1; fi
	@grep -c FAIL $(BUILD)/logs/check_floorplan_bad.log | sed 's/^/check-floorplan: bad settings failed /'

# Die, rows and pins must stay release 1.2's, which the chip's integration
# uses. A copy with one pin moved must fail.
PIN_FRAME := doc/pin_frame.txt
PIN_FRAME_DEF ?= $(BUILD)/final.def

check-pins: $(PIN_FRAME_DEF)
	$(PYTHON) scripts/pin_frame.py $(PIN_FRAME_DEF) --against $(PIN_FRAME)
	@mkdir -p $(BUILD)/logs
	@sed '0,/+ FIXED ( 360 \([0-9]*\) ) N/s//+ FIXED ( 840 \1 ) N/' $(PIN_FRAME_DEF) > $(BUILD)/logs/pin_frame_bad.def
	@if $(PYTHON) scripts/pin_frame.py $(BUILD)/logs/pin_frame_bad.def --against $(PIN_FRAME) \
	  > $(BUILD)/logs/pin_frame_bad.log 2>&1; then echo "check-pins: a moved pin passed"; exit 1; fi
	@grep -q "lines differ" $(BUILD)/logs/pin_frame_bad.log && echo "check-pins: a moved pin failed"

check-pins-placed:
	$(MAKE) --no-print-directory check-pins PIN_FRAME_DEF=$(BUILD)/5_place.def

# Hold cells of the final layout by the endpoints that they delay
hold-cells: $(BUILD)/final.v
	$(PYTHON) scripts/hold_cells.py $< | tee $(BUILD)/reports/hold_cells.txt

# Hold slack per endpoint on the flow's extraction of the final layout
# against sign-off's, by endpoint class, which the hold margins come from
HOLD_GAP_DIR := $(BUILD)/hold_gap

hold-gap:
	@mkdir -p $(HOLD_GAP_DIR)
	GAP_DIR=$(HOLD_GAP_DIR) $(FLOW_ENV) $(LAYOUT_RUN) scripts/hold_gap.tcl > $(HOLD_GAP_DIR)/timing.log 2>&1 \
	  || (tail -20 $(HOLD_GAP_DIR)/timing.log; exit 1)
	$(PYTHON) scripts/hold_gap.py --flow-dir $(HOLD_GAP_DIR) --signoff $(SIGNOFF_DIR) | tee $(HOLD_GAP_DIR)/gap.txt

# Standard-cell area of the final layout by class, then two bad copies of the
# build folder, which must fail
AREA_BAD := $(BUILD)/area_bad

area-classes: SELFTEST_DIR := $(AREA_BAD)
area-classes: $(BUILD)/final.def $(BUILD)/final.v
	@mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/area_classes.py $(BUILD) --csv $(BUILD)/reports/area_classes.csv > $(BUILD)/reports/area_classes.txt; \
	  status=$$?; cat $(BUILD)/reports/area_classes.txt; exit $$status
	@rm -rf $(AREA_BAD) && mkdir -p $(AREA_BAD)
	$(PYTHON) tests/checks/area_classes_bad.py $(BUILD) $(AREA_BAD)
	$(call must_fail,area_unknown_cell,$(PYTHON) scripts/area_classes.py $(AREA_BAD)/area_unknown_cell,unclassified: mystery_buffer)
	$(call must_fail,area_log_mismatch,$(PYTHON) scripts/area_classes.py $(AREA_BAD)/area_log_mismatch,differ from final.log)
	@echo "area-classes: both bad copies failed"

# Layout picture of the placement
picture: $(BUILD)/5_place.def
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) STAGE=5_place openroad -exit scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# Spare groups and revision ties on the routed layout
SPARES_PICTURE ?= runs/tsp_spares.png

spares-picture: $(BUILD)/final.def
	$(PYTHON) scripts/picture_spares.py --def $(BUILD)/final.def --out $(SPARES_PICTURE)

# Late paths of the signed-off layout at a speed grade's period (GRADE_PERIOD),
# slow corner, by endpoint class: every endpoint's worst path on the extracted
# wires, then each class's worst path again without wires for its wire share.
# A report with a line that the classifier does not understand must fail.
GRADE_DIR ?= $(BUILD)/grade
GRADE_PERIOD ?= $(PERIOD_140)

grade-timing: SELFTEST_DIR := $(GRADE_DIR)/bad
grade-timing:
	@mkdir -p $(GRADE_DIR) $(SELFTEST_DIR)
	DEF=$(DEF) SPEF=$(SPEF_DIR)/slow_1p08V_125C.spef TSP_PERIOD=$(GRADE_PERIOD) GRADE_REPORT=$(GRADE_DIR)/paths.rpt \
	  $(CHECK_TIMER) scripts/grade_timing.tcl > $(GRADE_DIR)/paths.log 2>&1 || (tail -20 $(GRADE_DIR)/paths.log; exit 1)
	$(PYTHON) scripts/grade_classes.py $(GRADE_DIR)/paths.rpt --write-paths $(GRADE_DIR)/worst.tcl \
	  --paths-report $(GRADE_DIR)/worst_no_wire.rpt > /dev/null
	DEF=$(DEF) SPEF=none TSP_PERIOD=$(GRADE_PERIOD) GRADE_PATHS=$(GRADE_DIR)/worst.tcl \
	  $(CHECK_TIMER) scripts/grade_timing.tcl > $(GRADE_DIR)/no_wire.log 2>&1 || (tail -20 $(GRADE_DIR)/no_wire.log; exit 1)
	$(PYTHON) scripts/grade_classes.py $(GRADE_DIR)/paths.rpt --no-wire $(GRADE_DIR)/worst_no_wire.rpt \
	  --label "$(DEF) at $(GRADE_PERIOD) ns" | tee $(GRADE_DIR)/classes.txt
	@awk '/clock network delay/ && !done {print; print "    1  0.1  0.2  garbled ^ data point"; done=1; next} {print}' \
	  $(GRADE_DIR)/paths.rpt > $(SELFTEST_DIR)/garbled.rpt
	$(call must_fail,grade_garbled,$(PYTHON) scripts/grade_classes.py $(SELFTEST_DIR)/garbled.rpt,not understood)

# Placement colored by unit, and the clock tree and advance gates of the
# signed-off layout, timed on its extracted wires at slow and fast
MEASURE_DIR := $(BUILD)/measure

measure:
	@mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/picture_units.py --def $(DEF) --out $(MEASURE_DIR)/tsp_units.png > $(MEASURE_DIR)/units.log 2>&1 \
	  || (tail -5 $(MEASURE_DIR)/units.log; exit 1)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  name=$${corner%%_*}; echo "measure: clock tree at $$name"; \
	  CORNER=$$name DEF=$(DEF) SPEF=$(SPEF_DIR)/$$corner.spef $(CHECK_TIMER) scripts/clock_report.tcl \
	    > $(MEASURE_DIR)/clock_$$name.log 2>&1 || { tail -5 $(MEASURE_DIR)/clock_$$name.log; exit 1; }; \
	done
	@grep -hE "^units: (lane|sample)" $(MEASURE_DIR)/units.log
	@grep -hE "^clock: (buffers|levels|insertion)|^advance: [0-9]+ flops" $(MEASURE_DIR)/clock_slow.log $(MEASURE_DIR)/clock_fast.log

clean-flow:
	rm -rf $(BUILD)
