# Hand-off ECO of sdu_chip, included by the top Makefile
# The frozen design's sources are copied to ECO_SOURCE_DIR and changed there by every patch in
# eco/. The copy is synthesized into ECO_SYNTH_DIR by the top Makefile's own synthesis, and
# flow/handoff_eco.tcl changes the final layout of PNR_DIR in metal alone into ECO_DIR, from
# which the GDS step of flow/gds.mk streams the ECO's GDS.

ECO_FROM ?= .
ECO_SOURCE_DIR ?= build/eco/src
ECO_SYNTH_DIR ?= build/eco/synth
ECO_DIR ?= $(PNR_DIR)/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model design.json constraints tools Makefile
XOR_PYTHON ?= $(PYTHON_EXE)
XOR_THREADS ?= 4
XOR_CASE_DIR ?= $(ECO_DIR)/xor_case

.PHONY: handoff-eco handoff-eco-source handoff-eco-synth handoff-eco-layout handoff-eco-gds check-xor check-xor-case

handoff-eco: handoff-eco-synth handoff-eco-gds

# Patched copy of the sources
# A patch that does not apply exactly, with a rejected or fuzzy hunk, stops the build. The
# copy's design description names the copy's RTL, bench and model.
handoff-eco-source:
	@test -n "$(ECO_PATCHES)" || { echo "handoff-eco-source: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r $(addprefix $(ECO_FROM)/,$(ECO_COPIED)) $(ECO_SOURCE_DIR)/
	@for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) < $$file > $(ECO_SOURCE_DIR)/patch.log 2>&1; \
	  status=$$?; \
	  cat $(ECO_SOURCE_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -qiE 'fuzz|reject|FAILED|malformed' $(ECO_SOURCE_DIR)/patch.log; then \
	    echo "handoff-eco-source: $$file does not apply exactly"; exit 1; \
	  fi; \
	done
	sed -E -i 's#"((rtl|tb|model)/[^"]*)"#"$(ECO_SOURCE_DIR)/\1"#g' $(ECO_SOURCE_DIR)/design.json

# Synthesis of the patched copy, by the top Makefile's synthesis run inside the copy
handoff-eco-synth: handoff-eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE_DIR) $(abspath $(ECO_SYNTH_DIR))/sdu_chip.v \
	  SYNTH_DIR=$(abspath $(ECO_SYNTH_DIR)) SLOTS=$(SLOTS)

# Layout and GDS of the ECO
# The rules stand only where the ECO's folder is not the flow's own, since the GDS step runs
# again from this Makefile with PNR_DIR set to the ECO's folder. There the ECO's database and
# DEF are given as old (-o), so that no rule of the flow's own steps makes them anew. That also
# hides a new DEF from the GDS rule, so a GDS older than the ECO's DEF is removed first.
ifneq ($(abspath $(ECO_DIR)),$(abspath $(PNR_DIR)))

HANDOFF_ECO_INPUTS = flow/common.tcl flow/spares.tcl flow/handoff_eco.tcl $(PNR_HOOK_FILES) $(CONSTRAINTS)

handoff-eco-layout: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.odb: $(PNR_DIR)/final.odb $(STEP_SUMS)/handoff_eco.sum
	mkdir -p $(ECO_DIR)
	ECO_DIR=$(ECO_DIR) $(LAYOUT_ENV) $(PNR) -exit -log $(ECO_DIR)/handoff_eco.log flow/handoff_eco.tcl

handoff-eco-gds: $(ECO_DIR)/final.odb
	@if [ -f $(ECO_DIR)/final.gds ] && [ $(ECO_DIR)/final.def -nt $(ECO_DIR)/final.gds ]; then \
	  echo "handoff-eco-gds: the GDS is older than the ECO's DEF, so it is made again"; \
	  rm -f $(ECO_DIR)/final.gds; \
	fi
	$(MAKE) --no-print-directory gds PNR_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final.def

endif

# Every layer below Metal1 of the ECO's GDS against the GDS before it
check-xor:
	$(XOR_PYTHON) scripts/xor_base_layers.py $(PNR_DIR)/final.gds $(ECO_DIR)/final.gds --threads $(XOR_THREADS)

# The same check must fail on copies of the GDS before the ECO with one standard cell moved by
# a site or one Activ shape added, and on a missing file
XOR_CASES := moved:Activ.drawing activ:Activ.drawing missing:read

check-xor-case:
	@test -f $(PNR_DIR)/final.gds || { echo "check-xor-case: no GDS $(PNR_DIR)/final.gds"; exit 1; }
	rm -rf $(XOR_CASE_DIR)
	mkdir -p $(XOR_CASE_DIR)
	@failed=0; \
	for case in $(XOR_CASES); do \
	  kind=$${case%%:*}; \
	  expected=$${case#*:}; \
	  if [ $$kind != missing ]; then \
	    $(XOR_PYTHON) tests/cases/xor_bad_copy.py $(PNR_DIR)/final.gds $(XOR_CASE_DIR)/$$kind.gds $$kind || exit 1; \
	  fi; \
	  $(XOR_PYTHON) scripts/xor_base_layers.py $(PNR_DIR)/final.gds $(XOR_CASE_DIR)/$$kind.gds \
	    --threads $(XOR_THREADS) > $(XOR_CASE_DIR)/$$kind.log 2>&1; \
	  status=$$?; \
	  grep -E '^FAIL' $(XOR_CASE_DIR)/$$kind.log; \
	  if [ $$status -eq 0 ]; then echo "check-xor-case: FAIL: the check passed the $$kind case"; failed=1; \
	  elif ! grep -qE "^FAIL (xor [0-9]+/[0-9]+ )?$$expected" $(XOR_CASE_DIR)/$$kind.log; then \
	    echo "check-xor-case: FAIL: the $$kind case failed without a FAIL line for $$expected"; failed=1; \
	  else echo "check-xor-case: the $$kind case was caught"; fi; \
	  rm -f $(XOR_CASE_DIR)/$$kind.gds; \
	done; \
	exit $$failed
