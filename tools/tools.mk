# Tool commands of the build: synthesis, equivalence and the tool check

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach sram,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
STDCELL_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOOLS := gatesyn laypnr poppy eqcheck signoff

# Place and route, for the layout steps of flow/flow.mk
PNR := laypnr

# Synthesis
# The netlist is rebuilt when SLOTS changes, through the file that records it.
$(SYNTH_DIR)/slots: FORCE
	@mkdir -p $(@D)
	@echo $(SLOTS) | cmp -s - $@ || echo $(SLOTS) > $@

$(SYNTH_NETLIST): tools/synth.tcl $(RTL) $(SYNTH_SDC) $(SYNTH_DIR)/slots
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl $(SLOTS) $(SYNTH_DIR) flat > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	tclsh tools/cell_counts.tcl $(SYNTH_DIR)/cells.rpt > $(SYNTH_DIR)/counts.rpt
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log | sort -u
	@cat $(SYNTH_DIR)/counts.rpt

# Each unit of the core kept as a module, for its own cell count
$(SYNTH_DIR)/units.rpt: tools/synth.tcl $(RTL) $(SYNTH_SDC) $(SYNTH_DIR)/slots
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl $(SLOTS) $(SYNTH_DIR) units > $(SYNTH_DIR)/units.log 2>&1 || { tail -20 $(SYNTH_DIR)/units.log; exit 1; }
	tclsh tools/cell_counts.tcl $(SYNTH_DIR)/units_cells.rpt > $@
	@cat $@

# Netlist of a layout database
$(PNR_DIR)/%.v: $(PNR_DIR)/%.odb tools/write_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(PNR) -exit -log $(@:.v=_netlist.log) tools/write_netlist.tcl

# Equivalence of the last netlist of the flow with the RTL
# The pads are compared through their logic (tools/pad_models.v) and the SRAMs at their pins.
EQUIVALENCE_DIR ?= build/eqcheck

equivalence: $(LAST_NETLIST) tools/eqcheck.sh tools/pad_models.v tools/supply_pad_models.v tools/logic_netlist.tcl
	bash tools/eqcheck.sh $(LAST_NETLIST) $(EQUIVALENCE_DIR) $(SLOTS) $(SYNTH_DIR)/stages \
	  $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) -- $(RTL) tools/supply_pad_models.v tools/pad_models.v

# Tool check
tools-check:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "$$tool is not on PATH"; exit 1; }; done
	@test -d $(KIT_REF) || { echo "no IHP SG13G2 kit in $(KIT_REF)"; exit 1; }

.PHONY: equivalence tools-check FORCE
