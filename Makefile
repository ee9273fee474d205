# Build of sdu_chip: synthesis, layout, equivalence and sign-off. The commands of each tool are in tools/.

# Product
# sdu_chip is release 1.0 at six slots, built in build/. The eight-slot derivative sdu_chip_s8 builds from
# the same sources with the define SDU_S8, in build/s8 with its own sign-off configuration and outline:
# make PRODUCT=sdu_chip_s8 place, or make s8-place, and make signoff-s8.
PRODUCT ?= sdu_chip

ifeq ($(PRODUCT),sdu_chip_s8)
SLOTS := 8
SYNTH_DEFINES := SDU_S8
BUILD_DIR := build/s8
SYNTH_DIR ?= $(BUILD_DIR)/synth
PNR_DIR ?= $(BUILD_DIR)/pnr
SIGNOFF_CONFIG := signoff/sdu_chip_s8.toml
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
SIGNOFF_OUT_OPTION := --out $(SIGNOFF_DIR)
SIGNOFF_WITH_ECO :=
CHECK_DEF ?= $(PNR_DIR)/final.def
CHECKS_DIR ?= $(BUILD_DIR)/checks
SCAN_DIR ?= $(BUILD_DIR)/scan
RESET_UNKNOWNS_DIR ?= $(BUILD_DIR)/xcheck
EQUIVALENCE_DIR ?= $(BUILD_DIR)/equivalence
HANDOFF_DIR ?= $(BUILD_DIR)/handoff/$(HANDOFF_NAME)
PIN_LIST ?= doc/pinlist_s8.rst
CLOCK_DIR ?= $(BUILD_DIR)/clocks
CORRELATION_DIR ?= $(BUILD_DIR)/correlation
SIGNOFF_OUT ?= $(SIGNOFF_DIR)
PLACE_PICTURE ?= $(BUILD_DIR)/layout_place.png
CONGESTION_PICTURE ?= $(BUILD_DIR)/groute_congestion.png
LAYOUT_PICTURE ?= $(BUILD_DIR)/layout_final.png
# Outline of eight slots, derived in flow/floorplan.tcl, and spare reach sampled on every row
LAYOUT_SETTINGS := CORE_WIDTH=1855.2 CORE_HEIGHT=2351.2 SPARE_ROW_STEP=1
ECO_EDITS := flow/eco_edits_s8.tcl
else ifeq ($(PRODUCT),sdu_chip)
SLOTS ?= 6
BUILD_DIR := build
SIGNOFF_CONFIG := signoff/sdu_chip.toml
SIGNOFF_WITH_ECO := signoff-eco
else
$(error PRODUCT is sdu_chip or sdu_chip_s8, not $(PRODUCT))
endif

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_SDC := constraints/func.sdc constraints/functional.sdc constraints/board.sdc
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/sdu_chip.v

# Layout
# The layout steps come from flow/flow.mk, which reads the netlist and the functional constraints
# named here and leaves its databases in PNR_DIR.
PNR_DIR ?= build/pnr
NETLIST := $(SYNTH_NETLIST)
FUNC_SDC := constraints/func.sdc
PLACED_DEF ?= $(PNR_DIR)/place.def
PLACED_NETLIST ?= $(PNR_DIR)/place.v
LAST_NETLIST ?= $(SYNTH_NETLIST)
CI_FLOW_TARGET ?= place
FLOORPLAN_CHECK_TARGET ?= check-floorplan

# The project's own checks that make signoff runs after the sign-off command; other includes add theirs
SIGNOFF_CHECKS ?= $(FLOORPLAN_CHECK_TARGET) reset-unknowns scan-shift check-supply check-cells \
  check-floorplan-case reset-unknowns-fault scan-shift-case check-supply-case check-cells-case \
  handoff check-handoff-case check-pin-list check-pin-list-case pulse-window pulse-window-case \
  check-topmetal2 check-topmetal2-case

include tools/tools.mk
-include flow/flow.mk
-include flow/gds.mk
-include flow/handoff.mk
-include flow/handoff_eco.mk
-include scripts/checks.mk
-include scripts/reports.mk
-include scripts/release.mk

.DEFAULT_GOAL := synth

# Synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/units.rpt

# Placeholders until the layout steps are in this checkout
ifeq ($(wildcard flow/flow.mk),)
floorplan place cts route gds $(FLOORPLAN_CHECK_TARGET):
	@echo "$@: the layout steps (flow/flow.mk) are not in this checkout"
	@exit 1
endif

# Constraints and taps of the placed design
early:
	@test -f $(PLACED_DEF) || { echo "early: no placed design $(PLACED_DEF)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff/early

# Constraints of the synthesized netlist, before layout
early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(SYNTH_DIR)/so_early

# Full sign-off from a clean build, then the project's own checks
# SIGNOFF_FLAGS=--record has the run write its figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The derivative has no ECO of its own, and its run keeps its report in its own folder.
signoff: gds
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OUT_OPTION) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; \
	$(if $(SIGNOFF_WITH_ECO),$(MAKE) --no-print-directory $(SIGNOFF_WITH_ECO) || failed=1;) \
	exit $$failed

signoff-s8:
	$(MAKE) --no-print-directory PRODUCT=sdu_chip_s8 signoff

# Any other target of the derivative, as s8-place or s8-check-floorplan
s8-%:
	$(MAKE) --no-print-directory PRODUCT=sdu_chip_s8 $*

# Sign-off of the hand-off ECO and its own checks, on the frozen design's final layout
# Its supply check reads the ECO run's drop files, and the hand-off views go to build/handoff/eco.
SIGNOFF_ECO_CONFIG := signoff/sdu_chip_eco.toml
SIGNOFF_ECO_DIR := build/signoff/sdu_chip_eco
SIGNOFF_ECO_CHECKS ?= check-xor check-xor-case scan-shift check-supply handoff check-topmetal2
SIGNOFF_ECO_VARS = SIGNOFF_DIR=$(SIGNOFF_ECO_DIR) SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_DIR=build/scan_eco \
  HANDOFF_LAYOUT_DIR=$(ECO_DIR) HANDOFF_NAME=eco CHECK_DEF=$(ECO_DIR)/final.def \
  TOPMETAL2_GDS=$(ECO_DIR)/final.gds

signoff-eco: handoff-eco
	@failed=0; \
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(SIGNOFF_ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_ECO_VARS) || failed=1; \
	done; \
	exit $$failed

# Continuous integration
# Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := ci-function ci-function-s8 ci-flow ci-equivalence ci-early ci-floorplan
CI_DIR := $(BUILD_DIR)/ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/so_function

# The derivative's function checks, from its own design description
ci-function-s8:
	signoff run signoff/sdu_chip_s8.toml --only lock,design,bench,coverage,mutants -j 8 --out build/s8/ci/so_function

ci-flow:
	$(MAKE) --no-print-directory $(CI_FLOW_TARGET)

ci-equivalence:
	@test -f $(PLACED_DEF) || { echo "ci-equivalence: no placed design $(PLACED_DEF)"; exit 1; }
	$(MAKE) --no-print-directory equivalence LAST_NETLIST=$(PLACED_NETLIST) EQUIVALENCE_DIR=$(CI_DIR)/equivalence

ci-early:
	@test -f $(PLACED_DEF) || { echo "ci-early: no placed design $(PLACED_DEF)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/so_early

ci-floorplan:
	$(MAKE) --no-print-directory $(FLOORPLAN_CHECK_TARGET)

.PHONY: synth floorplan place cts route gds early early-synth signoff signoff-eco signoff-s8 ci $(CI_STEPS)
