# Project checks beyond sign-off

include tools/checks_tools.mk

BUILD ?= build/tsp
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECKS := scripts/checks
comma := ,
CHECKS_DIR ?= build/checks
CHECK_SDC_FILES ?= $(wildcard constraints/*.sdc)
CHECK_SYNTH_NETLIST ?= $(BUILD)/synth/tsp.v
CHECK_DESIGN ?= design.json

# Outputs of a whole sign-off run, and the GDS that it judges in place
SIGNOFF_DIR ?= build/signoff/tsp
NETLIST ?= $(SIGNOFF_DIR)/layout/final.v
DEF ?= $(SIGNOFF_DIR)/layout/final.def
SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
GDS ?= $(BUILD)/final.gds

.PHONY: checks checks-shift checks-reset checks-advance checks-clocks checks-layout checks-spares checks-view-timing \
  checks-selftest check-commands checks-spare-access checks-reset-timing

CHECK_TARGETS := checks-shift checks-reset checks-advance checks-clocks checks-layout checks-spares checks-spare-access \
  views-check checks-view-timing checks-reset-timing

# Run every check, and list the results at the end
checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	for target in $(CHECK_TARGETS); do \
	  case " $$failed " in *" $$target "*) echo "checks: $$target FAIL";; *) echo "checks: $$target PASS";; esac; \
	done; \
	test -z "$$failed"

checks-shift:
	$(PYTHON) $(CHECKS)/shift_sim.py --netlist $(NETLIST) --folder $(CHECKS_DIR)/shift \
	  --simulator '$(CHECK_SIM_NETLIST)'

checks-reset:
	$(PYTHON) $(CHECKS)/reset_x.py --rtl --design $(CHECK_DESIGN) --netlist $(CHECK_SYNTH_NETLIST) --netlist $(NETLIST) \
	  --folder $(CHECKS_DIR)/reset --simulator '$(CHECK_SIM_RTL)' --netlist-simulator '$(CHECK_SIM_NETLIST)'

checks-advance:
	$(PYTHON) $(CHECKS)/advance.py --netlist $(CHECK_SYNTH_NETLIST) --sdc $(CHECK_SDC_FILES) \
	  --folder $(CHECKS_DIR)/advance_synth
	$(PYTHON) $(CHECKS)/advance.py --netlist $(NETLIST) --sdc $(CHECK_SDC_FILES) --def $(DEF) \
	  --spef-dir '$(SPEF_DIR)' --timer '$(CHECK_TIMER)' --folder $(CHECKS_DIR)/advance

# Clock arrivals and slews in both modes at the three corners. The same
# arrivals judged against an SRAM lead that the layout does not have must fail.
checks-clocks: SELFTEST_DIR := $(CHECKS_DIR)/clocks_bad
checks-clocks:
	$(PYTHON) $(CHECKS)/clocks.py --def $(DEF) --spef-dir '$(SPEF_DIR)' --timer '$(CHECK_TIMER)' \
	  --folder $(CHECKS_DIR)/clocks --jobs 3
	@mkdir -p $(SELFTEST_DIR)
	$(call must_fail,clocks_sram_lead,$(PYTHON) $(CHECKS)/clocks.py --def $(DEF) --spef-dir '$(SPEF_DIR)' \
	  --timer '$(CHECK_TIMER)' --folder $(CHECKS_DIR)/clocks --reuse --sram-lead 1.5$(comma)2.0,SRAM lead FAIL)

checks-layout:
	$(KLAYOUT_PYTHON) $(CHECKS)/layout.py --def $(DEF) --gds $(GDS)

# Reset clear past the cleared flops, setup at slow and hold at fast. The
# same layout timed at a 1 ns clock goes first and must fail on its slack,
# so that the bad input runs even when the layout itself fails.
RESET_TIMING_CHECK = $(PYTHON) $(CHECKS)/reset_timing.py --def $(DEF) --spef-dir '$(SPEF_DIR)' --timer '$(CHECK_TIMER)'

checks-reset-timing: SELFTEST_DIR := $(CHECKS_DIR)/reset_timing_bad
checks-reset-timing:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	$(call must_fail,reset_timing_fast_clock,$(RESET_TIMING_CHECK) --period 1.0 \
	  --folder $(SELFTEST_DIR)/reset_timing_fast_clock,slow setup slack is negative on [0-9]+ paths past the clear pins)
	$(RESET_TIMING_CHECK) --folder $(CHECKS_DIR)/reset_timing

# Spare cells as the floorplan placed them and revision ties as global
# placement placed them, with the bounds from the layout settings, then a
# bad copy for each fault, which must fail on that fault and on no other.
# SPARES_USED names a metal-only change's connection list, whose spare
# cells are then in use, and adds the bad copies of that change.
SPARES_PLAN ?= $(BUILD)/2_floorplan.def
SPARES_REVISION_PLAN ?= $(BUILD)/4_global.def
SPARES_USED ?=
SPARES_PLAIN_CHECK = $(PYTHON) $(CHECKS)/spares.py --plan $(SPARES_PLAN) --config flow/config.tcl
SPARES_CHECK = $(SPARES_PLAIN_CHECK) $(if $(SPARES_USED),--used $(SPARES_USED))

# A fourth argument names faults that the planted one brings along, such as
# an open pin that a moved cell now has under other wiring
define spares_must_fail
	$(call must_fail,$(1),$(SPARES_CHECK) $(2),$(3))
	@! grep -E "^spares: FAIL " $(SELFTEST_DIR)/$(1).log | grep -vE '$(3)$(if $(4),|$(4))' || \
	  (echo "selftest: $(1) also failed on another fault"; exit 1)
endef

checks-spares: SELFTEST_DIR := $(CHECKS_DIR)/spares_bad
checks-spares:
	$(SPARES_CHECK) --revision-plan $(SPARES_REVISION_PLAN) --def $(DEF)
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	$(PYTHON) tests/checks/spares_bad.py $(DEF) $(SPARES_REVISION_PLAN) $(SELFTEST_DIR)
	$(call spares_must_fail,spares_moved,--revision-plan $(SPARES_REVISION_PLAN) \
	  --def $(SELFTEST_DIR)/spares_moved.def,spare_g05_nand2_1_0 moved from,spare_g05_nand2_1_0/Y is covered)
	$(call spares_must_fail,spares_retied,--revision-plan $(SPARES_REVISION_PLAN) \
	  --def $(SELFTEST_DIR)/spares_retied.def,spare_g07_nor2_1_0/A)
	$(call spares_must_fail,spares_tie_removed,--revision-plan $(SPARES_REVISION_PLAN) \
	  --def $(SELFTEST_DIR)/spares_tie_removed.def,spare_g11_tielo_2 is missing|is on spare_g11_low_2[^0-9],spare_g11_[a-z0-9_]+/[A-Z0-9]+ is covered)
	$(call spares_must_fail,spares_revision_parted,--revision-plan $(SELFTEST_DIR)/spares_revision_parted.plan.def \
	  --def $(SELFTEST_DIR)/spares_revision_parted.def,revision bit 3: .* not abutted,g_bit\[3\]\.u_[a-z]+/L_[A-Z]+ is covered)
	$(call spares_must_fail,spares_revision_far,--revision-plan $(SELFTEST_DIR)/spares_revision_far.plan.def \
	  --def $(SELFTEST_DIR)/spares_revision_far.def,revision bit 5: .* um from its reader .* over,g_bit\[5\]\.u_[a-z]+/L_[A-Z]+ is covered)
	$(call spares_must_fail,spares_revision_metal4,--revision-plan $(SPARES_REVISION_PLAN) \
	  --def $(SELFTEST_DIR)/spares_revision_metal4.def,revision bit 2: net .* uses Metal4)
	$(call spares_must_fail,spares_pin_covered,--revision-plan $(SPARES_REVISION_PLAN) \
	  --def $(SELFTEST_DIR)/spares_pin_covered.def,spare_g09_inv_1_0/Y is covered: Metal2 of [^ ]+)
ifneq ($(SPARES_USED),)
	$(PYTHON) tests/checks/spares_used_bad.py $(DEF) $(SPARES_USED) $(SELFTEST_DIR)
	$(call spares_must_fail,spares_used_unlisted,--revision-plan $(SPARES_REVISION_PLAN) \
	  --def $(SELFTEST_DIR)/spares_used_unlisted.def,spare_g20_nand2_1_0/A is on _[0-9]+_. not on a tie-low net of group 20)
	$(call spares_must_fail,spares_used_tied,--revision-plan $(SPARES_REVISION_PLAN) \
	  --def $(SELFTEST_DIR)/spares_used_tied.def,spare_g[0-9]+_[a-z0-9_]+/[A-Z0-9_]+ is on spare_g[0-9]+_low_0. not on .* as the change)
	$(call spares_must_fail,spares_used_reset,--revision-plan $(SPARES_REVISION_PLAN) \
	  --def $(SELFTEST_DIR)/spares_used_reset.def,spare_g[0-9]+_sdfrbpq_1_0/RESET_B is on spare_g[0-9]+_high. not on .* as the change)
	$(call must_fail,spares_used_unreadable,$(SPARES_PLAIN_CHECK) --used $(SELFTEST_DIR)/spares_used_unreadable.tcl \
	  --revision-plan $(SPARES_REVISION_PLAN) --def $(DEF),spares_used_unreadable.tcl line [0-9]+ cannot be read)
endif
	@echo "selftest: every bad copy of the spares failed on its own fault alone"

# Room for a metal-only change to reach every tied input and open output of
# the spare cells and revision ties on Metal1 to Metal3, then a copy with
# Metal2 and Metal3 planted over two of those pins, which must fail on them
# alone
SPARE_ACCESS_LEFS = --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --cell-lef $(PLATFORM_DIR)/lef/$(SRAM).lef

checks-spare-access: SELFTEST_DIR := $(CHECKS_DIR)/spare_access_bad
checks-spare-access:
	$(PYTHON) $(CHECKS)/spare_access.py --def $(DEF) $(SPARE_ACCESS_LEFS)
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	$(PYTHON) tests/checks/spare_access_bad.py $(DEF) $(SELFTEST_DIR) $(SPARE_ACCESS_LEFS)

# Abstract and timing views in a wrapper, against the block's sign-off slack
# at its ports
VIEWS ?= $(BUILD)/views

checks-view-timing: SELFTEST_DIR := $(CHECKS_DIR)/view_timing_bad
checks-view-timing:
	$(PYTHON) $(CHECKS)/view_timing.py --views $(VIEWS) --def $(BUILD)/final.def --signoff $(SIGNOFF_DIR) \
	  --timer '$(CHECK_TIMER)' --folder $(CHECKS_DIR)/view_timing
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	$(PYTHON) tests/checks/view_timing_fast_arc.py $(VIEWS)/tsp_slow_1p08V_125C.lib $(SELFTEST_DIR)/view_timing_fast_arc.lib
	$(call must_fail,view_timing_fast_arc,$(PYTHON) $(CHECKS)/view_timing.py --views $(VIEWS) --def $(BUILD)/final.def \
	  --liberty slow=$(SELFTEST_DIR)/view_timing_fast_arc.lib --signoff $(SIGNOFF_DIR) --timer '$(CHECK_TIMER)' \
	  --folder $(SELFTEST_DIR)/view_timing_fast_arc,slow afe_ready setup: the view is easier than sign-off by [1-9][0-9]+ ps)

# Self-test: each check on a bad input built from a good one must fail, and
# fail on the fault planted in it. The layout's parasitics are estimated
# here, since a moved buffer does not change an extracted SPEF.
SELFTEST_DIR := $(CHECKS_DIR)/selftest

define must_fail
	@echo "selftest: $(1)"
	@if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  cat $(SELFTEST_DIR)/$(1).log; echo "selftest: $(1) passed on its bad input"; exit 1; fi
	@grep -E '$(3)' $(SELFTEST_DIR)/$(1).log || \
	  (tail -20 $(SELFTEST_DIR)/$(1).log; echo "selftest: $(1) failed, but not on its planted fault"; exit 1)
endef

checks-selftest:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	$(PYTHON) tests/checks/shift_sce_low.py $(NETLIST) $(SELFTEST_DIR)/shift_sce_low.v
	$(call must_fail,shift_sce_low,$(PYTHON) $(CHECKS)/shift_sim.py --netlist $(SELFTEST_DIR)/shift_sce_low.v \
	  --folder $(SELFTEST_DIR)/shift_sce_low --simulator '$(CHECK_SIM_NETLIST)',chain 2 length .* [1-9][0-9]* wrong)
	$(PYTHON) tests/checks/shift_memory_write.py $(NETLIST) $(SELFTEST_DIR)/shift_memory_write.v
	$(call must_fail,shift_memory_write,$(PYTHON) $(CHECKS)/shift_sim.py --netlist $(SELFTEST_DIR)/shift_memory_write.v \
	  --folder $(SELFTEST_DIR)/shift_memory_write --simulator '$(CHECK_SIM_NETLIST)',u_mem_image [1-9][0-9]* of 512 words changed)
	$(PYTHON) tests/checks/reset_tp_valid_held.py $(CHECK_SYNTH_NETLIST) $(SELFTEST_DIR)/reset_tp_valid_held.v
	$(call must_fail,reset_tp_valid_held,$(PYTHON) $(CHECKS)/reset_x.py --netlist $(SELFTEST_DIR)/reset_tp_valid_held.v \
	  --folder $(SELFTEST_DIR)/reset_tp_valid_held --simulator '$(CHECK_SIM_NETLIST)',tp_valid +unknown in [1-9])
	$(PYTHON) tests/checks/advance_detached_lanes.py $(CHECK_SYNTH_NETLIST) $(SELFTEST_DIR)/advance_detached_lanes.v
	$(call must_fail,advance_detached_lanes,$(PYTHON) $(CHECKS)/advance.py --netlist $(SELFTEST_DIR)/advance_detached_lanes.v \
	  --sdc $(CHECK_SDC_FILES) --folder $(SELFTEST_DIR)/advance_detached_lanes,share .* is under 85%)
	$(PYTHON) tests/checks/advance_unregistered_term.py $(CHECK_SYNTH_NETLIST) $(SELFTEST_DIR)/advance_unregistered_term.v
	$(call must_fail,advance_unregistered_term,$(PYTHON) $(CHECKS)/advance.py --netlist $(SELFTEST_DIR)/advance_unregistered_term.v \
	  --sdc $(CHECK_SDC_FILES) --folder $(SELFTEST_DIR)/advance_unregistered_term,not driven as admitted: a term that is not a register output)
	$(PYTHON) tests/checks/advance_foreign_select.py $(CHECK_SYNTH_NETLIST) $(SELFTEST_DIR)/advance_foreign_select.v
	$(call must_fail,advance_foreign_select,$(PYTHON) $(CHECKS)/advance.py --netlist $(SELFTEST_DIR)/advance_foreign_select.v \
	  --sdc $(CHECK_SDC_FILES) --folder $(SELFTEST_DIR)/advance_foreign_select,takes its next state from .*not from step registers)
	$(call must_fail,advance_multicycle,$(PYTHON) $(CHECKS)/advance.py --netlist $(NETLIST) \
	  --sdc $(CHECK_SDC_FILES) tests/checks/advance_multicycle.sdc --timing-sdc tests/checks/advance_multicycle.sdc \
	  --def $(DEF) --timer '$(CHECK_TIMER)' --folder $(SELFTEST_DIR)/advance_multicycle,covers the advance paths)
	@grep -m1 -E "captured .* not one period" $(SELFTEST_DIR)/advance_multicycle.log
	$(PYTHON) tests/checks/clocks_far_buffer.py $(DEF) $(SELFTEST_DIR)/clocks_far_buffer.def
	$(call must_fail,clocks_far_buffer,$(PYTHON) $(CHECKS)/clocks.py --def $(SELFTEST_DIR)/clocks_far_buffer.def \
	  --timer '$(CHECK_TIMER)' --folder $(SELFTEST_DIR)/clocks_far_buffer --jobs 3,spread .* is over 0.6 ns)
	$(PYTHON) tests/checks/clocks_weak_leaf.py $(DEF) $(SELFTEST_DIR)/clocks_weak_leaf.def \
	  --pins $(SELFTEST_DIR)/clocks_weak_leaf.pins
	$(call must_fail,clocks_weak_leaf,$(PYTHON) $(CHECKS)/clocks.py --def $(SELFTEST_DIR)/clocks_weak_leaf.def \
	  --timer '$(CHECK_TIMER)' --folder $(SELFTEST_DIR)/clocks_weak_leaf --jobs 3,slew FAIL)
	@for run in func_slow func_typ func_fast shift_slow shift_typ shift_fast; do \
	  awk -F'\t' 'NR == FNR { planted[$$1]; count++; next } $$1 in planted { found++ } \
	    END { exit count == 0 || found != count }' $(SELFTEST_DIR)/clocks_weak_leaf.pins \
	    $(SELFTEST_DIR)/clocks_weak_leaf/$$run/slew_over.tsv || \
	    { echo "selftest: clocks did not find every pin of the weak leaf net over the limit in $$run"; exit 1; }; done
	$(KLAYOUT_PYTHON) tests/checks/layout_bad.py $(DEF) $(SELFTEST_DIR)/layout_bad.def $(SELFTEST_DIR)/layout_bad.gds
	$(call must_fail,layout_bad,$(KLAYOUT_PYTHON) $(CHECKS)/layout.py --def $(SELFTEST_DIR)/layout_bad.def \
	  --gds $(SELFTEST_DIR)/layout_bad.gds,outline ratio|wrong side|not empty|spacing errors)
	@for fault in "outline ratio" "on the west side" "not empty" "spacing errors"; do \
	  grep -q "$$fault" $(SELFTEST_DIR)/layout_bad.log || { echo "selftest: layout missed: $$fault"; exit 1; }; done
	@echo "selftest: every check failed on its bad input"

# Commands and options of the layout scripts against OpenROAD's own, so that
# the scripts run in OpenROAD as well as in the router. The bad input goes
# first, to show the check failing while the scripts themselves may not pass.
check-commands:
	@mkdir -p $(SELFTEST_DIR)
	$(call must_fail,commands_bad,$(PYTHON) scripts/check_commands.py tests/checks/commands_bad.tcl,MISSING)
	@for name in reroute_everything "extract_parasitics +-for_timing" getBoundingCircle "sta::worst_slack +-late"; do \
	  grep -qE "^$$name .*MISSING" $(SELFTEST_DIR)/commands_bad.log || { echo "selftest: commands missed: $$name"; exit 1; }; done
	$(PYTHON) scripts/check_commands.py flow scripts > $(CHECKS_DIR)/commands.txt || \
	  { grep -E "MISSING|ERROR|^commands:" $(CHECKS_DIR)/commands.txt; exit 1; }
	@tail -1 $(CHECKS_DIR)/commands.txt
