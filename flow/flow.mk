# Layout steps of sdu_chip, included by the top Makefile
# The place-and-route command, $(PNR), comes from the tools' make include.

KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_DIR ?= build/pnr
NETLIST ?= build/synth/sdu_chip.v
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
BIST_SDC ?= constraints/bist.sdc
OPENROAD ?= openroad
# Edits of the timing ECO step, one list for each product
ECO_EDITS ?= flow/eco_edits.tcl

# A derivative's own outline and settings reach the steps as environment variables; each step's
# default is release 1.0's value.
LAYOUT_SETTINGS ?=
LAYOUT_ENV = KIT_DIR=$(KIT_DIR) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) BIST_SDC=$(BIST_SDC) \
  ECO_EDITS=$(ECO_EDITS) $(PNR_HOOKS) $(LAYOUT_SETTINGS)

# Inputs of each step
CONSTRAINTS = $(FUNC_SDC) $(sort $(wildcard constraints/*.sdc))
FLOORPLAN_INPUTS = flow/common.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan.tcl \
  flow/power.tcl
PLACE_INPUTS = flow/common.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl $(CONSTRAINTS)
CTS_INPUTS = flow/common.tcl flow/cts.tcl $(CONSTRAINTS)
GROUTE_INPUTS = flow/common.tcl flow/route.tcl $(CONSTRAINTS)
ROUTED_INPUTS = flow/common.tcl flow/droute.tcl $(PNR_HOOK_FILES) $(CONSTRAINTS)
FINISHED_INPUTS = flow/common.tcl flow/finish.tcl $(PNR_HOOK_FILES) $(CONSTRAINTS)
FINAL_INPUTS = flow/common.tcl flow/eco.tcl $(ECO_EDITS) $(PNR_HOOK_FILES) $(CONSTRAINTS)

# A step runs again when the content of its inputs changes, not their dates, so that a
# new checkout over an old build folder redoes only what changed. Each step's inputs
# have a checksum file, which is rewritten only when the sums differ. The settings
# follow the sums.
STEP_SUMS = $(PNR_DIR)/sums
STEP_FILE_SUMS = sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS)
STEP_INPUT_SUMS = $(if $(LAYOUT_SETTINGS),{ $(STEP_FILE_SUMS); echo "settings $(LAYOUT_SETTINGS)"; },$(STEP_FILE_SUMS))
$(STEP_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@$(STEP_INPUT_SUMS) | cmp -s - $@ || \
	  $(STEP_INPUT_SUMS) > $@

.PHONY: floorplan place cts groute routed finished final place-picture check-floorplan check-floorplan-case

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
cts: $(PNR_DIR)/cts.odb
groute: $(PNR_DIR)/groute.odb
routed: $(PNR_DIR)/routed.odb
finished: $(PNR_DIR)/finished.odb
final: $(PNR_DIR)/final.odb

$(PNR_DIR)/floorplan.odb: $(STEP_SUMS)/floorplan.sum $(NETLIST)
	mkdir -p $(PNR_DIR)
	$(LAYOUT_ENV) $(PNR) -exit -log $(PNR_DIR)/floorplan.log flow/floorplan.tcl

$(PNR_DIR)/place.odb: $(PNR_DIR)/floorplan.odb $(STEP_SUMS)/place.sum
	$(LAYOUT_ENV) $(PNR) -exit -log $(PNR_DIR)/place.log flow/place.tcl

$(PNR_DIR)/cts.odb: $(PNR_DIR)/place.odb $(STEP_SUMS)/cts.sum
	$(LAYOUT_ENV) $(PNR) -exit -log $(PNR_DIR)/cts.log flow/cts.tcl

$(PNR_DIR)/groute.odb: $(PNR_DIR)/cts.odb $(STEP_SUMS)/groute.sum
	$(LAYOUT_ENV) $(PNR) -exit -log $(PNR_DIR)/groute.log flow/route.tcl

# Decap, detailed routing and repair on extracted wires
$(PNR_DIR)/routed.odb: $(PNR_DIR)/groute.odb $(STEP_SUMS)/routed.sum
	$(LAYOUT_ENV) $(PNR) -exit -log $(PNR_DIR)/droute.log flow/droute.tcl

# A second repair, decap, fillers and the last checks
$(PNR_DIR)/finished.odb: $(PNR_DIR)/routed.odb $(STEP_SUMS)/finished.sum
	$(LAYOUT_ENV) $(PNR) -exit -log $(PNR_DIR)/finish.log flow/finish.tcl

# Timing ECO from the sign-off run's paths
$(PNR_DIR)/final.odb: $(PNR_DIR)/finished.odb $(STEP_SUMS)/final.sum
	$(LAYOUT_ENV) $(PNR) -exit -log $(PNR_DIR)/eco.log flow/eco.tcl

# The picture is drawn by the open tool from the placed DEF
PLACE_PICTURE ?= runs/layout_place.png
place-picture: $(PLACE_PICTURE)
$(PLACE_PICTURE): $(PNR_DIR)/place.odb flow/picture.tcl
	mkdir -p $(@D)
	KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(PNR_DIR)/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -exit flow/picture.tcl

# Floorplan and scan targets on the placed design
check-floorplan: $(PNR_DIR)/place.odb
	KIT_DIR=$(KIT_DIR) PLACED_DEF=$(PNR_DIR)/place.def FLOW_DIR=flow \
	  $(PNR) -exit scripts/check_floorplan.tcl

# The same check must fail on the placed design with one SRAM flipped
check-floorplan-case: $(PNR_DIR)/place.odb
	KIT_DIR=$(KIT_DIR) PLACED_DEF=$(PNR_DIR)/place.def FLOW_DIR=flow \
	  CASE_DEF=tests/cases/floorplan_macro_flipped.def $(PNR) -exit scripts/check_floorplan.tcl \
	  | tee $(PNR_DIR)/check_floorplan_case.log; \
	grep -q '^FAIL macro_orientation' $(PNR_DIR)/check_floorplan_case.log
