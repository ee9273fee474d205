# Hand-off views and pin list of sdu_chip, included by the top Makefile
# The place-and-route command, $(PNR), comes from the tools' make include.

KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_DIR ?= build/pnr
FUNC_SDC ?= constraints/func.sdc
OPENROAD ?= openroad
PYTHON ?= python3

# Layout and output folder
# A layout is its folder and the base name of its files there (NAME.odb, NAME.def, NAME.gds). The
# default is the frozen design's final layout. The hand-off ECO's layout gets its own views by a
# second call, make handoff HANDOFF_LAYOUT_DIR=$(PNR_DIR)/eco HANDOFF_NAME=eco.
HANDOFF_LAYOUT_DIR ?= $(PNR_DIR)
HANDOFF_LAYOUT ?= final
HANDOFF_NAME ?= $(HANDOFF_LAYOUT)
HANDOFF_DIR ?= build/handoff/$(HANDOFF_NAME)

HANDOFF_DB := $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_LAYOUT).odb
HANDOFF_DEF := $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_LAYOUT).def
HANDOFF_GDS := $(HANDOFF_LAYOUT_DIR)/$(HANDOFF_LAYOUT).gds
HANDOFF_CONSTRAINTS := $(sort $(wildcard $(dir $(FUNC_SDC))*.sdc))

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func bist shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/sdu_chip,.v _pg.v .lef $(HANDOFF_MODES:%=_%.sdc) \
  $(HANDOFF_CORNERS:%=_%.spef))
HANDOFF_MODELS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/sdu_chip_%.lib)

HANDOFF_ENV = KIT_DIR=$(KIT_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
  CONSTRAINTS_DIR=$(patsubst %/,%,$(dir $(FUNC_SDC))) THREADS=$(or $(THREADS),4)

.PHONY: handoff check-handoff check-handoff-case pin-list check-pin-list check-pin-list-case

handoff: $(HANDOFF_DIR)/sdu_chip.gds $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_DIR)/pinlist.rst
	@$(MAKE) --no-print-directory check-handoff
	@ls -l $(HANDOFF_DIR) | grep -v '^total'

# The DEF is written with the database.
$(HANDOFF_DEF): $(HANDOFF_DB) ;

# GDS with seal ring and fill, as the GDS step made it
$(HANDOFF_DIR)/sdu_chip.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# Netlists, abstract, constraints of each mode and parasitics of each corner, from one session
$(HANDOFF_VIEWS) &: $(HANDOFF_DB) flow/handoff_views.tcl $(HANDOFF_CONSTRAINTS)
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) HANDOFF_STEP=views $(PNR) -exit -log $(HANDOFF_DIR)/views.log flow/handoff_views.tcl

# Timing model of each corner, in a session of its own, since with several corners loaded the
# model of one takes delays of another
$(HANDOFF_DIR)/sdu_chip_%.lib: $(HANDOFF_DIR)/sdu_chip_%.spef $(HANDOFF_DB) flow/handoff_views.tcl \
  $(HANDOFF_CONSTRAINTS)
	$(HANDOFF_ENV) HANDOFF_STEP=model HANDOFF_CORNER=$* $(PNR) -exit -log $(HANDOFF_DIR)/model_$*.log \
	  flow/handoff_views.tcl

# Every view read back by the open tool
check-handoff:
	@for view in $(HANDOFF_VIEWS) $(HANDOFF_MODELS); do \
	  test -s $$view || { echo "FAIL handoff_views: $$view is missing"; exit 1; }; \
	done
	@$(HANDOFF_ENV) HANDOFF_STEP=read $(OPENROAD) -no_splash -exit flow/handoff_views.tcl \
	  > $(HANDOFF_DIR)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|handoff views|functional mode|worst slack)' $(HANDOFF_DIR)/check.log; \
	exit $$status

# The read-back must fail on views with the slow model cut short
HANDOFF_CASE_DIR := $(HANDOFF_DIR)/case_model_cut

check-handoff-case:
	rm -rf $(HANDOFF_CASE_DIR)
	mkdir -p $(HANDOFF_CASE_DIR)
	for view in $(HANDOFF_VIEWS) $(HANDOFF_MODELS); do ln -s $(abspath $$view) $(HANDOFF_CASE_DIR)/; done
	rm $(HANDOFF_CASE_DIR)/sdu_chip_slow_1p08V_125C.lib
	sed -f tests/cases/handoff_model_cut.sed $(HANDOFF_DIR)/sdu_chip_slow_1p08V_125C.lib \
	  > $(HANDOFF_CASE_DIR)/sdu_chip_slow_1p08V_125C.lib
	@$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(HANDOFF_CASE_DIR) \
	  > $(HANDOFF_CASE_DIR)/case.log 2>&1; \
	status=$$?; \
	cat $(HANDOFF_CASE_DIR)/case.log; \
	if [ $$status -eq 0 ]; then echo "check-handoff-case: FAIL: the read-back passed a cut model"; exit 1; fi; \
	grep -qE '^FAIL handoff_views liberty/slow_1p08V_125C: ' $(HANDOFF_CASE_DIR)/case.log || \
	  { echo "check-handoff-case: FAIL: the read-back failed without a line for the cut model"; exit 1; }; \
	echo "check-handoff-case: PASS: the read-back caught the cut model"

# Pin list
# Generated from the final layout's DEF into doc/, where it is committed. The check generates it
# again and compares, so it holds for the frozen layout, whose name heads the list.
PIN_LIST ?= doc/pinlist.rst
PIN_LIST_LAYOUT ?= $(HANDOFF_NAME)
PIN_LIST_DEF ?= $(HANDOFF_DEF)
PIN_LIST_INPUTS := scripts/pin_list.py doc/interface.rst $(KIT_DIR)/lef/sg13g2_io.lef \
  $(KIT_DIR)/lef/bondpad_70x70.lef
PIN_LIST_COMMAND = $(PYTHON) scripts/pin_list.py --lef $(KIT_DIR)/lef/sg13g2_io.lef \
  --lef $(KIT_DIR)/lef/bondpad_70x70.lef --interface doc/interface.rst --layout $(PIN_LIST_LAYOUT)

pin-list: $(PIN_LIST_DEF) $(PIN_LIST_INPUTS)
	$(PIN_LIST_COMMAND) --def $(PIN_LIST_DEF) --output $(PIN_LIST)

$(HANDOFF_DIR)/pinlist.rst: $(PIN_LIST_DEF) $(PIN_LIST_INPUTS)
	mkdir -p $(@D)
	$(PIN_LIST_COMMAND) --def $(PIN_LIST_DEF) --output $@

check-pin-list: $(HANDOFF_DIR)/pinlist.rst
	@if diff -u $(PIN_LIST) $(HANDOFF_DIR)/pinlist.rst; then \
	  echo "PASS pin_list: $(PIN_LIST) matches the list generated from $(PIN_LIST_DEF)"; \
	else \
	  echo "FAIL pin_list: $(PIN_LIST) differs from the list generated from $(PIN_LIST_DEF)"; exit 1; \
	fi

# The check must fail on a copy of the DEF with two sort outputs' pads swapped
PIN_LIST_CASE_DIR := $(HANDOFF_DIR)/case_pads_swapped

check-pin-list-case: $(PIN_LIST_DEF)
	rm -rf $(PIN_LIST_CASE_DIR)
	mkdir -p $(PIN_LIST_CASE_DIR)
	sed -f tests/cases/pin_list_pads_swapped.sed $(PIN_LIST_DEF) > $(PIN_LIST_CASE_DIR)/layout.def
	@$(MAKE) --no-print-directory check-pin-list PIN_LIST_DEF=$(PIN_LIST_CASE_DIR)/layout.def \
	  HANDOFF_DIR=$(PIN_LIST_CASE_DIR) > $(PIN_LIST_CASE_DIR)/case.log 2>&1; \
	status=$$?; \
	tail -5 $(PIN_LIST_CASE_DIR)/case.log; \
	if [ $$status -eq 0 ]; then echo "check-pin-list-case: FAIL: the check passed swapped pads"; exit 1; fi; \
	grep -qE '^FAIL pin_list: .* differs' $(PIN_LIST_CASE_DIR)/case.log || \
	  { echo "check-pin-list-case: FAIL: the check failed without a difference"; exit 1; }; \
	grep -qE '^[-+]east +(5|6) +``sort_out\[[23]\]``' $(PIN_LIST_CASE_DIR)/case.log || \
	  { echo "check-pin-list-case: FAIL: the difference is not the swapped pads"; exit 1; }; \
	echo "check-pin-list-case: PASS: the check caught the swapped pads"
