# Layout steps of sdu_chip, included by the top Makefile
# The place-and-route command, $(PNR), comes from the tools' make include.

KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_DIR ?= build/pnr
NETLIST ?= build/synth/sdu_chip.v
FUNC_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

LAYOUT_ENV = KIT_DIR=$(KIT_DIR) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) SDC=$(FUNC_SDC)

FLOORPLAN_SCRIPTS = flow/common.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl \
  flow/scan.tcl flow/power.tcl
PLACE_SCRIPTS = flow/common.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl

.PHONY: floorplan place cts groute place-picture check-floorplan check-floorplan-case

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
cts: $(PNR_DIR)/cts.odb
groute: $(PNR_DIR)/groute.odb

$(PNR_DIR)/floorplan.odb: $(FLOORPLAN_SCRIPTS) $(NETLIST)
	mkdir -p $(PNR_DIR)
	$(LAYOUT_ENV) $(PNR) -exit -log $(PNR_DIR)/floorplan.log flow/floorplan.tcl

$(PNR_DIR)/place.odb: $(PNR_DIR)/floorplan.odb $(PLACE_SCRIPTS) $(FUNC_SDC) $(wildcard constraints/*.sdc)
	$(LAYOUT_ENV) $(PNR) -exit -log $(PNR_DIR)/place.log flow/place.tcl

$(PNR_DIR)/cts.odb: $(PNR_DIR)/place.odb flow/common.tcl flow/cts.tcl $(FUNC_SDC) $(wildcard constraints/*.sdc)
	$(LAYOUT_ENV) $(PNR) -exit -log $(PNR_DIR)/cts.log flow/cts.tcl

$(PNR_DIR)/groute.odb: $(PNR_DIR)/cts.odb flow/common.tcl flow/route.tcl $(FUNC_SDC) $(wildcard constraints/*.sdc)
	$(LAYOUT_ENV) $(PNR) -exit -log $(PNR_DIR)/groute.log flow/route.tcl

# The picture is drawn by the open tool from the placed DEF
place-picture: runs/layout_place.png
runs/layout_place.png: $(PNR_DIR)/place.odb flow/picture.tcl
	mkdir -p runs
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
