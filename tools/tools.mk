# Tool commands of the build: synthesis, equivalence and the tool check

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach sram,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
STDCELL_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOOLS := gatesyn laypnr poppy eqcheck signoff

# Place and route, for the layout steps of flow/flow.mk, and the hooks that hold the
# router's own commands
PNR := laypnr
PNR_HOOKS := ROUTED_REPAIR_TCL=tools/routed_repair.tcl ROUTE_CHECK_TCL=tools/route_check.tcl \
  EXTRACT_TIMING_TCL=tools/extract_timing.tcl
PNR_HOOK_FILES := tools/routed_repair.tcl tools/route_check.tcl tools/extract_timing.tcl

# Synthesis
# The netlist is rebuilt when SLOTS changes, through the file that records it.
$(SYNTH_DIR)/slots: FORCE
	@mkdir -p $(@D)
	@echo $(SLOTS) | cmp -s - $@ || echo $(SLOTS) > $@

# It is also rebuilt when the content of its sources changes, not their dates, or its defines
# (SDU_S8 for the derivative), which the sums list after the files.
SYNTH_INPUTS = tools/synth.tcl $(RTL) $(SYNTH_SDC)
SYNTH_SUMS = $(if $(SYNTH_DEFINES),{ sha256sum $(SYNTH_INPUTS); echo "defines $(SYNTH_DEFINES)"; },sha256sum $(SYNTH_INPUTS))
$(SYNTH_DIR)/inputs.sum: FORCE
	@mkdir -p $(@D)
	@$(SYNTH_SUMS) | cmp -s - $@ || $(SYNTH_SUMS) > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum $(SYNTH_DIR)/slots
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl $(SLOTS) $(SYNTH_DIR) flat $(SYNTH_DEFINES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	tclsh tools/cell_counts.tcl $(SYNTH_DIR)/cells.rpt > $(SYNTH_DIR)/counts.rpt
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log | sort -u
	@cat $(SYNTH_DIR)/counts.rpt

# Each unit of the core kept as a module, for its own cell count
$(SYNTH_DIR)/units.rpt: $(SYNTH_DIR)/inputs.sum $(SYNTH_DIR)/slots
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl $(SLOTS) $(SYNTH_DIR) units $(SYNTH_DEFINES) > $(SYNTH_DIR)/units.log 2>&1 || { tail -20 $(SYNTH_DIR)/units.log; exit 1; }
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
	  $(addprefix -D ,$(SYNTH_DEFINES)) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) -- $(RTL) tools/supply_pad_models.v tools/pad_models.v

# Tool check
tools-check:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "$$tool is not on PATH"; exit 1; }; done
	@test -d $(KIT_REF) || { echo "no IHP SG13G2 kit in $(KIT_REF)"; exit 1; }

.PHONY: equivalence tools-check FORCE

# Four-state check that no control output is unknown after reset
RESET_UNKNOWNS_DIR ?= build/xcheck
RESET_UNKNOWNS_THREADS ?= 2

reset-unknowns:
	bash tools/reset_unknowns.sh . $(RESET_UNKNOWNS_DIR)/rtl $(RESET_UNKNOWNS_THREADS) $(SYNTH_DEFINES)

# The same check on a copy with one reset taken out, which must report unknown outputs
# A run that fails for another reason (no simulator, a crash, no report line) fails this target too.
reset-unknowns-fault:
	rm -rf $(RESET_UNKNOWNS_DIR)/fault
	mkdir -p $(RESET_UNKNOWNS_DIR)/fault/source
	cp -r rtl tests $(RESET_UNKNOWNS_DIR)/fault/source/
	patch -p1 -s -d $(RESET_UNKNOWNS_DIR)/fault/source < tests/cases/reset_unknowns_fault.patch
	@bash tools/reset_unknowns.sh $(RESET_UNKNOWNS_DIR)/fault/source $(RESET_UNKNOWNS_DIR)/fault/sim \
	  $(RESET_UNKNOWNS_THREADS) $(SYNTH_DEFINES) > $(RESET_UNKNOWNS_DIR)/fault/check.log 2>&1; \
	status=$$?; \
	cat $(RESET_UNKNOWNS_DIR)/fault/check.log; \
	if [ $$status -eq 0 ]; then echo "reset-unknowns-fault: FAIL: the check passed on the faulty copy"; exit 1; fi; \
	grep -qE '^FAIL reset_unknowns: [a-z_]+ = ' $(RESET_UNKNOWNS_DIR)/fault/check.log || \
	  { echo "reset-unknowns-fault: FAIL: the check failed without reporting an unknown output"; exit 1; }; \
	echo "reset-unknowns-fault: PASS: the check caught the fault"

.PHONY: reset-unknowns reset-unknowns-fault

# Scan shift simulation through every chain of a netlist
SCAN_NETLIST ?= $(PNR_DIR)/final.v
SCAN_DIR ?= build/scan
SCAN_THREADS ?= 2
SCAN_SHIFT_FILES := tools/scan_shift.sh tools/logic_netlist.tcl scripts/scan_chains.tcl \
  tests/cases/scan_shift_tb.sv tests/cases/scan_shift_cells.sv

scan-shift: $(SCAN_NETLIST) $(SCAN_SHIFT_FILES)
	bash tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR)/shift $(SCAN_THREADS)

# The same check on copies with one chain broken, which must fail that chain and pass the others
# A cut link must be found by the netlist walk, and a flop that loads its functional input by the
# simulation. A run that fails for another reason fails this target too.
SCAN_SHIFT_CASES := link:1 enable:2

scan-shift-case: $(SCAN_NETLIST) $(SCAN_SHIFT_FILES) tests/cases/scan_shift_broken_chain.tcl
	@for case in $(SCAN_SHIFT_CASES); do \
	  kind=$${case%:*}; \
	  chain=$${case#*:}; \
	  folder=$(SCAN_DIR)/case_$$kind; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  tclsh tests/cases/scan_shift_broken_chain.tcl $(SCAN_NETLIST) $$folder/netlist.v $$kind $$chain || exit 1; \
	  bash tools/scan_shift.sh $$folder/netlist.v $$folder/check $(SCAN_THREADS) > $$folder/check.log 2>&1; \
	  status=$$?; \
	  cat $$folder/check.log; \
	  if [ $$status -eq 0 ]; then echo "scan-shift-case: FAIL: the check passed with a broken chain $$chain"; exit 1; fi; \
	  grep -qE "^FAIL scan_shift chain $$chain: " $$folder/check.log || \
	    { echo "scan-shift-case: FAIL: no FAIL line for chain $$chain"; exit 1; }; \
	  for other in 0 1 2 3; do \
	    if [ $$other != $$chain ] && ! grep -qE "^PASS scan_shift chain $$other: " $$folder/check.log; then \
	      echo "scan-shift-case: FAIL: chain $$other did not pass beside the broken chain $$chain"; exit 1; \
	    fi; \
	  done; \
	  echo "scan-shift-case: PASS: the check caught the $$kind fault on chain $$chain"; \
	done

.PHONY: scan-shift scan-shift-case
