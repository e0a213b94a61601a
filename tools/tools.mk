# Tool commands of the tsp build

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis: the script reads its settings from the environment
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp* \
  sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# Synthesize the files $(2) into the folder $(1)
define synthesize
	@mkdir -p $(1)/synth $(1)/logs
	@echo "synthesis: $(TOP) at $(THREADS) threads into $(1)"
	SYNTH_DIR=$(1)/synth THREADS=$(THREADS) TOP=$(TOP) RTL_FILES="$(2)" SYNTH_SDC=$(FUNC_SDC) \
	  STDCELL_SLOW_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  SRAM_SLOW_LIB=$(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef STDCELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  SRAM_LEF=$(PLATFORM_DIR)/lef/$(SRAM).lef DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(SYNTH_TOOL) tools/synth.tcl > $(1)/logs/1_synth.log 2>&1 || (tail -20 $(1)/logs/1_synth.log; exit 1)
	@if grep -q "SDC-002" $(1)/logs/1_synth.log; then grep "SDC-002" $(1)/logs/1_synth.log | head -5; \
	  echo "synthesis: a constraint line was not applied"; rm -f $(1)/synth/$(TOP).v; exit 1; fi
	@grep -E "FLOW-040|^cells|^registers|^area" $(1)/logs/1_synth.log
endef
SYNTH_INPUTS := $(FUNC_SDC) constraints/tsp_clock.sdc constraints/tsp_ports.sdc constraints/tsp_grade.sdc \
  tools/synth.tcl tools/tools.mk $(PERIOD_STAMP)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_INPUTS)
	$(call synthesize,$(BUILD),$(RTL_FILES))

# Layout: one router session a stage, with the options that OpenROAD lacks
LAYOUT_RUN = $(LAYOUT_TOOL) -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Equivalence: a netlist against the RTL, scan held off. It refuses paths
# through links, so it runs in the real folder. Arguments: the folder, the
# netlist, the RTL files and synthesis's stage hints.
define equiv_prove
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equivalence: reference from the RTL"
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib --blackbox $(SRAM) \
	  --remove-port scan_out -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || (tail -5 $(1)/ref.log; exit 1)
	$(PYTHON) tools/equiv_netlist.py $(2) $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(1)/in/
	sed -e 's/@TOP@/$(TOP)/g' -e 's/@SRAM@/$(SRAM)/g' tools/equiv.yaml > $(1)/job.yaml
	@echo "equivalence: proving $(2)"
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; echo "equivalence: exit $$status"; exit $$status
endef

EQUIV_DIR = $(shell readlink -f $(BUILD))/equiv

equiv-check: $(BUILD)/4_global.v
	$(call equiv_prove,$(EQUIV_DIR),$(BUILD)/4_global.v,$(RTL_FILES),$(BUILD)/synth/stages)
