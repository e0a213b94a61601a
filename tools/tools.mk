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
	@grep -E "FLOW-040|^cells|^registers|^area" $(1)/logs/1_synth.log
endef
SYNTH_INPUTS := $(FUNC_SDC) constraints/tsp_clock.sdc constraints/tsp_ports.sdc tools/synth.tcl tools/tools.mk

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_INPUTS)
	$(call synthesize,$(BUILD),$(RTL_FILES))

# Layout: one router session a stage, with the options that OpenROAD lacks
LAYOUT_RUN = $(LAYOUT_TOOL) -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Equivalence: the last netlist of the flow against the RTL, scan held off
# It refuses paths through links, so it runs in the real build folder
EQUIV_DIR = $(shell readlink -f $(BUILD))/equiv

equiv-check: $(BUILD)/4_global.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: reference from the RTL"
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib --blackbox $(SRAM) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(BUILD)/logs/equiv_ref.log 2>&1
	$(PYTHON) tools/equiv_netlist.py $(BUILD)/4_global.v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(EQUIV_DIR)/in/
	sed -e 's/@TOP@/$(TOP)/g' -e 's/@SRAM@/$(SRAM)/g' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: proving $(BUILD)/4_global.v"
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; echo "equivalence: exit $$status"; exit $$status
