# ECOs on the latest release

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH := $(ECO_BUILD)/synth/$(TOP).v

# The change: its patch to the sources, and its kind (metal or functional).
# A metal change lists its new connections on the start's cells, the
# spare registers that it puts to use under the reference's names, and the
# points whose timing the patch step estimates. No change waits on the
# latest release. Release 1.7's change (STATUS.QUEUE_STALL on release 1.6,
# eco/queue_stall.patch and eco/queue_stall.tcl) is in the sources since,
# and its files run at commit d2a4128 (make eco-metal-release).
ECO_PATCH ?=
ECO_KIND ?= metal
ECO_CONNECTIONS ?=
ECO_REGISTERS ?=
ECO_ESTIMATE ?=

# The release that every ECO starts from, and the first 12 digits of its
# final DEF's SHA-256 (run 41, trial 2, which the release run rebuilt)
RELEASE := 1.8
RELEASE_DEF_SHA ?= d2a050d15652

# Only release 1.8's sources rebuild that layout: the first 12 digits of the
# SHA-256 of design.json's RTL files, in its order. On other sources every
# target that needs the start stops here, before any layout step, and names
# the commits that build the earlier releases.
RELEASE_RTL_SHA := fce04baca4ef
ECO_NEEDS_START := eco-source eco-bench eco-start eco-start-selftest eco-plan eco-plan-selftest eco-layout \
  eco-signoff eco-signoff-ci eco-paths eco-picture eco-release eco-metal-layout eco-metal-signoff eco-metal-selftest \
  eco-mutants eco-masks eco-metal-picture eco-metal-release
ifneq ($(filter $(ECO_NEEDS_START) $(ECO_BUILD)/%,$(MAKECMDGOALS)),)
SOURCES_RTL_SHA := $(shell cat $(RTL_FILES) | sha256sum | cut -c1-12)
ifneq ($(SOURCES_RTL_SHA),$(RELEASE_RTL_SHA))
$(error eco: the sources are not release $(RELEASE)'s (RTL SHA-256 $(SOURCES_RTL_SHA), release $(RELEASE)'s \
$(RELEASE_RTL_SHA)), so they cannot rebuild the layout that an ECO starts from. Release 1.7 builds at commit \
d2a4128: git worktree add ../tsp-1.7 d2a4128, then make eco-metal-release THREADS=8 SIGNOFF_ARGS="-j 3" in ../tsp-1.7. \
Release 1.6 builds at commit e9c2dab with make release THREADS=8. Release 1.5 builds at commit \
d9cf9ae: git worktree add ../tsp-1.5 d9cf9ae, then make release THREADS=8 in ../tsp-1.5. Release 1.4 builds at \
commit 11c9c98: git worktree add ../tsp-1.4 11c9c98, then make eco-metal-release SIGNOFF_ARGS="-j 10" in ../tsp-1.4. \
Release 1.3 builds at commit b1e283c with make release, and release 1.2 at commit 0734145 with make eco-release)
endif
endif

# The stop must hold on other sources (here, a copy of the RTL package with
# one more line), naming the commit of release 1.7, and must let an ECO
# through on these
GUARD_DIR := build/eco_guard
GUARD_RTL = $(patsubst rtl/tsp_pkg.sv,$(GUARD_DIR)/tsp_pkg.sv,$(RTL_FILES))

eco-guard-selftest:
	@mkdir -p $(GUARD_DIR)
	@cp rtl/tsp_pkg.sv $(GUARD_DIR)/tsp_pkg.sv && echo "// other sources" >> $(GUARD_DIR)/tsp_pkg.sv
	@if $(MAKE) --no-print-directory -n eco-start RTL_FILES="$(GUARD_RTL)" > $(GUARD_DIR)/stop.log 2>&1; then \
	  echo "eco: eco-start was not stopped on other sources"; exit 1; fi
	@grep -q "git worktree add ../tsp-1.7 d2a4128" $(GUARD_DIR)/stop.log \
	  || (cat $(GUARD_DIR)/stop.log; echo "eco: eco-start stopped without naming the commit"; exit 1)
	@echo "eco: eco-start stops on other sources and names commit d2a4128"
	@$(MAKE) --no-print-directory -n eco-start > $(GUARD_DIR)/control.log 2>&1 \
	  || (tail -3 $(GUARD_DIR)/control.log; echo "eco: the control was stopped"; exit 1)
	@echo "eco: on release $(RELEASE)'s own sources, eco-start goes on"

# ID.REVISION values that signed-off layouts have read, released or not
# (releases 1.0 to 1.2 without the field, release 1.3, the metal-only dry run
# of run 28, releases 1.4 to 1.7), and the value that the sources take,
# reserved for their base layout, release 1.8
REVISIONS_USED := 0x01,0x13,0x14,0x15,0x16,0x17,0x18
REVISION_RESERVED := 0x19

# A metal change is signed off at both grades, the 120 MHz configuration
# first. The functional flow has its 120 MHz configuration alone until a
# change needs it.
ifeq ($(ECO_KIND),metal)
ECO_LAST := 9_metal
ECO_GRADES := tsp_metal tsp_metal_140
else ifeq ($(ECO_KIND),functional)
ECO_LAST := 10_repair
ECO_GRADES := tsp_eco
else
$(error ECO_KIND is $(ECO_KIND), not metal or functional)
endif
ECO_SIGNOFF_CONFIG := signoff/$(firstword $(ECO_GRADES)).toml
ECO_SIGNOFF_DIR := build/signoff/$(firstword $(ECO_GRADES))
ECO_SIGNOFF_140_DIR := build/signoff/$(firstword $(ECO_GRADES))_140

ECO_ENV = ECO_START=$(BUILD)/final.odb ECO_PLAN=$(ECO_BUILD)/plan.tcl ECO_NETLIST=$(ECO_SYNTH) BUILD_DIR=$(ECO_BUILD) \
  THREADS=$(THREADS) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_CONNECTIONS='$(ECO_CONNECTIONS)' \
  ECO_ESTIMATE='$(ECO_ESTIMATE)'

.PHONY: eco-source eco-bench eco-start eco-start-selftest eco-plan eco-plan-selftest eco-layout eco-signoff eco-signoff-ci \
  eco-paths eco-picture eco-release eco-metal-layout eco-metal-signoff eco-metal-selftest eco-splice-selftest revision-check revision-selftest eco-guard-selftest \
  eco-mutants eco-masks eco-metal-picture eco-metal-release

# Patched copy of the sources and its design file. The release's own
# sources stay as they are, so that $(BUILD) rebuilds its database.
eco-source: $(ECO_DESIGN) $(ECO_DESIGN_140)

# The 140 MHz grade's design file of the copy: its bench and power workload
# at that grade's period
ECO_DESIGN_140 := $(ECO_BUILD)/design_140.json

$(ECO_DESIGN_140): $(ECO_DESIGN) scripts/design_grade.py
	$(PYTHON) scripts/design_grade.py --source $(ECO_DESIGN) --period $(PERIOD_140) --out $@

$(ECO_DESIGN): $(ECO_PATCH) design.json scripts/eco_design.py scripts/eco_revision.py \
  $(shell git ls-files rtl model tb tests/cases tests/mutants tests/checks tests/proofs 2>/dev/null)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/scripts && cp -r tests/cases tests/mutants tests/checks tests/proofs $(ECO_SRC)/tests/
	cp scripts/eco_revision.py $(ECO_SRC)/scripts/
	$(if $(ECO_PATCH),patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $(ECO_PATCH))
	$(PYTHON) scripts/eco_revision.py change --package $(ECO_SRC)/rtl/tsp_pkg.sv --model $(ECO_SRC)/model/revision.hex \
	  --used '$(REVISIONS_USED)' --reserved '$(REVISION_RESERVED)'
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) -o $@

# The patched bench, in the copy: the model's tests, the cases against the
# model, and every case at 8 and at 4 lanes at both grades' periods
eco-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk model-test cases bench bench-lanes4 bench-selfcheck \
	  bench-period BENCH_PERIOD=$(PERIOD_140) BENCH_DIR=$(abspath $(ECO_BUILD))/bench

# The start: the rebuilt release layout, which must be the released one
eco-start: $(ECO_BUILD)/start.checked

# Compare the DEF $(1) with the release's SHA-256 $(2)
define check_start
	if ! echo "$(2)" | grep -qE '^[0-9a-f]{12}$$'; then \
	  echo "eco: RELEASE_DEF_SHA is '$(2)', not the first 12 digits of release $(RELEASE)'s final DEF's SHA-256"; \
	  exit 1; fi; \
	actual=$$(sha256sum $(1) | cut -c1-12); \
	if [ "$$actual" != "$(2)" ]; then \
	  echo "eco: $(1) has SHA-256 $$actual, not release $(RELEASE)'s $(2): the start differs from the release"; exit 1; fi
endef

$(ECO_BUILD)/start.checked: $(BUILD)/final.def
	@mkdir -p $(ECO_BUILD)
	@$(call check_start,$<,$(RELEASE_DEF_SHA))
	@echo "eco: $< is release $(RELEASE)'s final DEF ($(RELEASE_DEF_SHA))"
	@touch $@

# A start that is not the release must stop the ECO: a copy of the start
# DEF with one placement changed, against the start's own SHA-256
eco-start-selftest: $(BUILD)/final.def
	@mkdir -p $(ECO_BUILD)/start_selftest
	sed '0,/ PLACED ( 10080 11340 ) N ;/s// PLACED ( 10080 11340 ) FS ;/' $< > $(ECO_BUILD)/start_selftest/final.def
	@if cmp -s $< $(ECO_BUILD)/start_selftest/final.def; then echo "eco: no placement of the start was changed"; exit 1; fi
	@sha=$$(sha256sum $< | cut -c1-12); \
	( $(call check_start,$<,$$sha) ) || { echo "eco: the start itself was refused"; exit 1; }; \
	if ( $(call check_start,$(ECO_BUILD)/start_selftest/final.def,$$sha) ); then echo "eco: a changed start passed"; exit 1; fi
	@echo "eco: the changed start was refused"

# Reference netlist of the patched RTL, from the same synthesis
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_SYNTH): $(ECO_DESIGN) $(SYNTH_INPUTS)
	$(call synthesize,$(ECO_BUILD),$(ECO_RTL_FILES))

# Functional ECO
# --------------
# The logic to add and change, from the released and the new netlists. The
# change names the points that it must give (ECO_POINTS: registers, or
# INSTANCE/PIN) and the endpoints whose worst paths are listed (ECO_ENDS).
ECO_POINTS ?=
ECO_ENDS ?=
eco-plan: $(ECO_BUILD)/plan.tcl

$(ECO_BUILD)/plan.json $(ECO_BUILD)/plan.tcl &: $(ECO_BUILD)/start.checked $(ECO_SYNTH) scripts/eco_plan.py scripts/checks/netlist.py
	@test -n '$(ECO_POINTS)' || (echo "eco: name the change's points in ECO_POINTS"; exit 1)
	$(PYTHON) scripts/eco_plan.py --released $(BUILD)/final.v --reference $(ECO_SYNTH) --def $(BUILD)/final.def \
	  $(foreach point,$(ECO_POINTS),--expect '$(point)') -o $(ECO_BUILD)/plan.json --tcl $(ECO_BUILD)/plan.tcl \
	  --report $(ECO_BUILD)/plan.txt

# The planner must flag a released netlist with a planted fault, and must not
# take a changed point where the reference is the release's own netlist
eco-plan-selftest: $(ECO_BUILD)/start.checked $(ECO_SYNTH)
	$(PYTHON) tests/checks/eco_plan_bad.py --released $(BUILD)/final.v --reference $(ECO_SYNTH) --def $(BUILD)/final.def \
	  --folder $(ECO_BUILD)/plan_selftest
	@echo "eco: release $(RELEASE)'s own netlist as the reference must give no point"
	$(PYTHON) scripts/eco_plan.py --released $(BUILD)/final.v --reference $(BUILD)/synth/$(TOP).v \
	  -o $(ECO_BUILD)/plan_selftest/control.json --report $(ECO_BUILD)/plan_selftest/control.txt
	@grep -qE "changed points: 0$$" $(ECO_BUILD)/plan_selftest/control.txt \
	  && grep -qE "added registers: 0$$" $(ECO_BUILD)/plan_selftest/control.txt \
	  || (echo "eco: the control plan found a change"; exit 1)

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

# Metal-only ECO
# --------------
# Move the changed nets in the start database, remove their wiring, route
# them again in a scratch session that holds every other net as special
# wiring, and splice the new wiring back into the cut DEF. A held net that
# covers a new pin and is named free gives way there and is joined again.
# The change may touch these layers alone.
METAL_LAYERS := Metal1,Via1,Metal2,Via2,Metal3

# Held nets whose Metal2 may give way where it covers a new pin. The hold
# step names such nets. On release 1.3, _06273_ runs over the tie-low cell
# of revision bit 1.
ECO_METAL_FREE ?= _06273_
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
METAL_CHECK := $(ECO_BUILD)/metal_check

# The random comparison can miss a decode of one exact register address, so
# the patched netlist is also proved equal to the changed RTL before routing
METAL_EQUIV = $(shell readlink -f $(ECO_BUILD))/metal_equiv

define metal_session
	@echo "layout: 9_metal, $(1)"
	ECO_METAL_STEP=$(1) $(ECO_ENV) $(LAYOUT_RUN) flow/eco_metal.tcl \
	  > $(ECO_BUILD)/logs/9_metal_$(1).log 2>&1 || (tail -20 $(ECO_BUILD)/logs/9_metal_$(1).log; exit 1)
	@grep -E "^eco:" $(ECO_BUILD)/logs/9_metal_$(1).log || true
endef

# The patched start's netlist must equal the new RTL's, or the change is
# more than metal can make. The same planner that finds a functional
# change compares them.
define metal_control
	@mkdir -p $(METAL_CHECK)
	$(PYTHON) scripts/eco_plan.py --released $(1) --reference $(ECO_SYNTH) -o $(METAL_CHECK)/$(2).json \
	  $(foreach pair,$(3),--rename '$(pair)') --report $(METAL_CHECK)/$(2).txt > $(METAL_CHECK)/$(2).log 2>&1 \
	  || (tail -5 $(METAL_CHECK)/$(2).log; exit 1)
	@grep -hE "^ *(changed points|added registers):" $(METAL_CHECK)/$(2).txt | sed 's/^ */eco: $(2), /'
endef

$(ECO_BUILD)/9_metal.odb $(ECO_BUILD)/9_metal.def &: $(ECO_BUILD)/start.checked $(ECO_SYNTH) flow/eco_metal.tcl \
  scripts/def_splice.py scripts/eco_plan.py $(ECO_CONNECTIONS) $(FLOW_COMMON)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(call metal_session,patch)
	$(call metal_control,$(ECO_BUILD)/9_metal_patch.v,patched,$(ECO_REGISTERS))
	@grep -qE "changed points: 0$$" $(METAL_CHECK)/patched.txt \
	  && grep -qE "added registers: 0$$" $(METAL_CHECK)/patched.txt \
	  || (echo "eco: the new netlist differs from the patched start beyond the moved nets"; exit 1)
	$(call equiv_prove,$(METAL_EQUIV),$(if $(ECO_REGISTERS),$(METAL_CHECK)/patched.json.renamed.v,$(ECO_BUILD)/9_metal_patch.v),$(ECO_RTL_FILES),$(ECO_BUILD)/synth/stages)
	$(PYTHON) scripts/def_splice.py hold --into $(ECO_BUILD)/9_metal_patch.def --moves $(ECO_BUILD)/9_metal.moves \
	  --changes $(ECO_BUILD)/9_metal.changes --layers $(METAL_LAYERS) --free '$(ECO_METAL_FREE)' --lef $(TECH_LEF) \
	  --scratch $(ECO_BUILD)/9_metal_hold.def --blockages $(ECO_BUILD)/9_metal_blockages.txt \
	  --routed-nets $(ECO_BUILD)/9_metal.routed -o $(ECO_BUILD)/9_metal_cut.def
	$(call metal_session,route)
	$(PYTHON) scripts/def_splice.py splice --into $(ECO_BUILD)/9_metal_cut.def --routed $(ECO_BUILD)/9_metal_route.def \
	  --nets $(ECO_BUILD)/9_metal.routed --branch $(ECO_BUILD)/9_metal.routed.branch --lef $(TECH_LEF) \
	  --layers $(METAL_LAYERS) -o $(ECO_BUILD)/9_metal_joined.def
	$(call metal_session,save)
	@echo "layout: 9_metal, against the start"
	$(PYTHON) scripts/def_splice.py compare --start $(BUILD)/final.def --result $(ECO_BUILD)/9_metal.def \
	  --nets $(ECO_BUILD)/9_metal.routed --lef $(TECH_LEF) --layers $(METAL_LAYERS) > $(ECO_BUILD)/logs/9_metal.log 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/logs/9_metal.log; exit $$status

# The control must see the change on the unpatched start, and the splice
# must refuse its bad inputs. Only the planner's count of changed points is
# read, since its own functional plan of a change that adds a register can
# fail, as it does not use spares.
eco-metal-selftest: $(ECO_BUILD)/start.checked $(ECO_SYNTH) eco-splice-selftest
	@echo "eco: the unpatched start against the new netlist must give changed points"
	@mkdir -p $(METAL_CHECK) && rm -f $(METAL_CHECK)/unpatched.txt
	-$(PYTHON) scripts/eco_plan.py --released $(BUILD)/final.v --reference $(ECO_SYNTH) \
	  -o $(METAL_CHECK)/unpatched.json --report $(METAL_CHECK)/unpatched.txt > $(METAL_CHECK)/unpatched.log 2>&1
	@grep -hE "^ *(changed points|added registers):" $(METAL_CHECK)/unpatched.txt | sed 's/^ */eco: unpatched, /'
	@grep -qE "changed points: [1-9]" $(METAL_CHECK)/unpatched.txt || \
	  (echo "eco: the control found no change on the unpatched start"; exit 1)

# The sources take the reserved REVISION in the RTL package and the model's
# revision file alike
revision-check:
	$(PYTHON) scripts/eco_revision.py sources --package rtl/tsp_pkg.sv --model model/revision.hex \
	  --used '$(REVISIONS_USED)' --reserved '$(REVISION_RESERVED)'

# The check must refuse its bad inputs: an RTL package or a model that
# differs, a used value, a value hidden behind a comment or set twice, and
# for an ECO the reserved value or one that skips
revision-selftest:
	$(PYTHON) tests/checks/revision_bad.py --folder build/revision_bad --used '$(REVISIONS_USED)' \
	  --reserved '$(REVISION_RESERVED)'

eco-splice-selftest:
	$(PYTHON) tests/checks/def_splice_bad.py --folder $(METAL_CHECK)/splice_bad

eco-metal-layout:
	$(MAKE) --no-print-directory eco-layout ECO_KIND=metal

eco-metal-signoff:
	$(MAKE) --no-print-directory eco-signoff ECO_KIND=metal

# Final reports and GDS of either kind
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/$(ECO_LAST).odb flow/final.tcl $(FLOW_COMMON)
	@echo "layout: final"
	FINAL_FROM=$(ECO_LAST) $(ECO_ENV) $(LAYOUT_RUN) flow/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/final.log; exit 1)
	@grep -E "^(worst slack|tns)" $(ECO_BUILD)/logs/final.log

eco-layout: $(ECO_BUILD)/final.gds

# Sign-off of the ECO, then its views and the project's own checks. The
# ECO's layout files are made by the rules above, so the recursive calls
# take them as they stand, without the block's own layout stages, and move
# this file's own rules aside.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LAYOUT_STAGES=no ECO_BUILD=$(ECO_BUILD)/unused \
  SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) CHECKS_DIR=$(ECO_BUILD)/checks CHECK_SYNTH_NETLIST=$(ECO_SYNTH) \
  CHECK_DESIGN=$(ECO_DESIGN) SPARES_PLAN=$(BUILD)/2_floorplan.def SPARES_REVISION_PLAN=$(BUILD)/4_global.def \
  SPARES_USED=$(if $(filter metal,$(ECO_KIND)),$(ECO_CONNECTIONS))

eco-signoff: $(ECO_BUILD)/final.gds $(ECO_SYNTH) $(ECO_DESIGN_140)
	$(call signoff_grades,$(ECO_GRADES),-D build=$(BUILD) -D eco=$(ECO_BUILD) --out build/signoff/$$grade \
	  $(ECO_SIGNOFF_ARGS) $(SIGNOFF_ARGS))
	$(if $(filter functional,$(ECO_KIND)),$(MAKE) --no-print-directory eco-paths eco-picture)
	$(ECO_MAKE) views
ifeq ($(ECO_KIND),metal)
	$(ECO_MAKE) checks TSP_PERIOD=$(PERIOD_140) SIGNOFF_DIR=$(ECO_SIGNOFF_140_DIR) CHECKS_DIR=$(ECO_BUILD)/checks/tsp_metal_140
	$(ECO_MAKE) checks-view-timing TSP_PERIOD=$(PERIOD_120) CHECKS_DIR=$(ECO_BUILD)/checks/tsp_metal
else
	$(ECO_MAKE) checks
endif

# The change's worst paths in sign-off's timing: into the endpoints that it
# names, then every path through the scan links of each register it adds
eco-paths: $(ECO_BUILD)/plan.json
	@test -n '$(ECO_ENDS)' || (echo "eco: name the change's endpoints in ECO_ENDS"; exit 1)
	$(PYTHON) scripts/eco_paths.py --signoff $(ECO_SIGNOFF_DIR) $(foreach end,$(ECO_ENDS),--end '$(end)') \
	  > $(ECO_BUILD)/paths.txt; status=$$?; cat $(ECO_BUILD)/paths.txt; exit $$status
	@rm -f $(ECO_BUILD)/scan_paths.txt
	for register in $$($(PYTHON) -c 'import json; print(" ".join(point["name"] for point in \
	  json.load(open("$(ECO_BUILD)/plan.json"))["points"] if point["kind"] == "added"))'); do \
	  $(PYTHON) scripts/eco_paths.py --signoff $(ECO_SIGNOFF_DIR) --end "$$register/SCD" --start "$$register/Q" \
	    >> $(ECO_BUILD)/scan_paths.txt || exit 1; \
	done; touch $(ECO_BUILD)/scan_paths.txt; cat $(ECO_BUILD)/scan_paths.txt

eco-picture: $(ECO_BUILD)/final.def
	$(KLAYOUT_PYTHON) scripts/picture_eco.py --start $(BUILD)/final.def --def $(ECO_BUILD)/final.def \
	  --out $(ECO_BUILD)/tsp_eco.png

# The ECO's bench in sign-off's CI groups
eco-signoff-ci: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) -D eco=$(ECO_BUILD) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/eco_ci

# A functional ECO from a clean clone: the release base, the ECO, its
# sign-off at the release bars with the views, and the own checks
eco-release:
	$(MAKE) --no-print-directory eco-bench ECO_KIND=functional
	$(MAKE) --no-print-directory eco-start-selftest ECO_KIND=functional
	$(MAKE) --no-print-directory eco-plan-selftest ECO_KIND=functional
	$(MAKE) --no-print-directory eco-signoff ECO_KIND=functional ECO_SIGNOFF_ARGS=--release

# The change's mutants in the patched copy: the bench targets that the
# change names in ECO_MUTANTS
ECO_MUTANTS ?=
eco-mutants: $(ECO_DESIGN)
	@test -n '$(ECO_MUTANTS)' || (echo "eco: name the change's mutant targets in ECO_MUTANTS"; exit 1)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk $(ECO_MUTANTS) \
	  BENCH_DIR=$(abspath $(ECO_BUILD))/bench MUTANT_JOBS=12

# The masks that the change altered: its GDS against the release's,
# layer by layer, and a bad copy that must be refused. Metal1 may change
# where a new Via1 lands outside a cell's pin, and this change has none.
MASKS_ALLOWED := Metal1,Via1,Metal2,Via2,Metal3
MASKS_EXPECTED := Via1,Metal2,Via2,Metal3
eco-masks: $(BUILD)/final.gds $(ECO_BUILD)/final.gds
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds --allowed $(MASKS_ALLOWED) \
	  --expect $(MASKS_EXPECTED) \
	  --threads $(THREADS) --report $(ECO_BUILD)/masks.txt
	$(KLAYOUT_PYTHON) tests/checks/mask_diff_bad.py --gds $(BUILD)/final.gds --folder $(ECO_BUILD)/masks_bad

eco-metal-picture: $(ECO_BUILD)/final.def
	$(KLAYOUT_PYTHON) scripts/picture_metal_eco.py --start $(BUILD)/final.def --def $(ECO_BUILD)/final.def \
	  --out $(ECO_BUILD)/tsp_metal_eco.png

# Release 1.7 from a clean clone: the change's bench and mutants, release
# 1.6 rebuilt and its start checked, the ECO routed, then the four sign-offs
# at the release bars side by side (release 1.6 and the ECO, each at both
# grades), the ECO's views and own checks, the metal path's checks, the pins,
# masks and picture, and the kit's density deck and extra DRC rules on the
# ECO's GDS, which the release bars leave out at this size and which run
# beside the rest. SIGNOFF_ARGS sets each sign-off's jobs.
ECO_DRC_JOBS ?= 3

eco-metal-release:
	$(MAKE) --no-print-directory revision-selftest
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory eco-mutants
	$(MAKE) --no-print-directory eco-start-selftest
	$(MAKE) --no-print-directory eco-start
	$(MAKE) --no-print-directory $(BUILD)/final.gds $(ECO_BUILD)/final.gds
	@mkdir -p build/signoff
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(BUILD) -D eco=$(ECO_BUILD) --only drc -j $(ECO_DRC_JOBS) \
	  --out build/signoff/tsp_metal_drc_extra > build/signoff/tsp_metal_drc_extra.log 2>&1 & echo $$! > build/signoff/drc_extra.pid
	@status=0; pids=""; for grade in tsp tsp_140; do \
	  echo "signoff: release $(RELEASE) as $$grade, log in build/signoff/$$grade.log"; \
	  signoff run signoff/$$grade.toml -D build=$(BUILD) --release $(SIGNOFF_ARGS) \
	    > build/signoff/$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	$(MAKE) --no-print-directory eco-metal-signoff ECO_SIGNOFF_ARGS=--release || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in tsp tsp_140; do echo "signoff: release $(RELEASE) as $$grade"; grep -vE "^ +note:" build/signoff/$$grade.log; done; \
	test $$status -eq 0
	$(MAKE) --no-print-directory eco-metal-selftest
	$(ECO_MAKE) check-pins PIN_FRAME_DEF=$(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory eco-masks eco-metal-picture
	signoff run signoff/tsp_density.toml -D build=$(ECO_BUILD) --only drc -j $(ECO_DRC_JOBS) --out build/signoff/density_metal \
	  > build/signoff/density_metal.log 2>&1 || true
	@grep -E "^(PASS|FAIL|SIGNOFF)" build/signoff/density_metal.log || (echo "release: the density deck did not run"; exit 1)
	@echo "release: waiting for the extra DRC rules"
	@while kill -0 $$(cat build/signoff/drc_extra.pid) 2>/dev/null; do sleep 30; done
	@tail -4 build/signoff/tsp_metal_drc_extra.log
	@grep -qE "^SIGNOFF PARTIAL" build/signoff/tsp_metal_drc_extra.log && grep -qE "^PASS +drc" build/signoff/tsp_metal_drc_extra.log \
	  || (echo "release: the extra DRC rules failed"; exit 1)
