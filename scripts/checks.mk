# Supply, decap and spare targets that the sign-off command does not judge
# The place-and-route command, $(PNR), comes from the tools' make include.

SIGNOFF_DIR ?= build/signoff/sdu_chip
CHECK_DEF ?= build/pnr/final.def
CHECKS_DIR ?= build/checks
KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF ?= $(KIT_DIR)/lef/sg13g2_tech.lef
PYTHON ?= python3

SUPPLY_CASE_DIR := $(CHECKS_DIR)/supply_case
CELLS_CASE_DIR := $(CHECKS_DIR)/cells_case

.PHONY: check-supply check-supply-case check-cells check-cells-case

# Static drop and current density of the sign-off run, at 1.25 times its current
check-supply:
	$(PYTHON) scripts/check_supply.py $(SIGNOFF_DIR)/ir --def $(SIGNOFF_DIR)/layout/final.def --tech $(TECH_LEF) \
	  --report $(SIGNOFF_DIR)/report.json

# The same check on copies of the run's files, each of which must fail with its own line
# A hot segment and a sagging supply, a layer without a limit in a copy of the
# technology LEF, a row cut short, and the run's report with its ir check failed.
check-supply-case:
	rm -rf $(SUPPLY_CASE_DIR)
	mkdir -p $(SUPPLY_CASE_DIR)/hot $(SUPPLY_CASE_DIR)/limit $(SUPPLY_CASE_DIR)/row $(SUPPLY_CASE_DIR)/failed
	@test -d $(SIGNOFF_DIR)/ir || { echo "check-supply-case: no sign-off run in $(SIGNOFF_DIR)"; exit 1; }
	cp $(SIGNOFF_DIR)/ir/*.tcl $(SIGNOFF_DIR)/ir/*.csv $(SUPPLY_CASE_DIR)/limit/
	cp $(SIGNOFF_DIR)/ir/*.tcl $(SIGNOFF_DIR)/ir/*.csv $(SUPPLY_CASE_DIR)/row/
	cp $(SIGNOFF_DIR)/ir/*.tcl $(SUPPLY_CASE_DIR)/hot/
	cp $(SIGNOFF_DIR)/ir/*.tcl $(SIGNOFF_DIR)/ir/*.csv $(SUPPLY_CASE_DIR)/failed/
	$(PYTHON) tests/cases/supply_report_ir_failed.py $(SIGNOFF_DIR)/report.json $(SUPPLY_CASE_DIR)/report_ir_failed.json
	for file in $(SIGNOFF_DIR)/ir/*.csv; do \
	  awk -f tests/cases/supply_hot_spot.awk $$file > $(SUPPLY_CASE_DIR)/hot/$$(basename $$file); \
	done
	sed '/^LAYER Metal3$$/,/^END Metal3$$/{/DCCURRENTDENSITY/d}' $(TECH_LEF) > $(SUPPLY_CASE_DIR)/tech_no_metal3_limit.lef
	for file in $(SUPPLY_CASE_DIR)/row/*.current.csv; do cat tests/cases/supply_broken_row.csv >> $$file; done
	@failed=0; \
	for case in hot limit row failed; do \
	  tech=$(TECH_LEF); \
	  report=$(SIGNOFF_DIR)/report.json; \
	  if [ $$case = limit ]; then tech=$(SUPPLY_CASE_DIR)/tech_no_metal3_limit.lef; fi; \
	  if [ $$case = failed ]; then report=$(SUPPLY_CASE_DIR)/report_ir_failed.json; fi; \
	  $(PYTHON) scripts/check_supply.py $(SUPPLY_CASE_DIR)/$$case --def $(SIGNOFF_DIR)/layout/final.def \
	    --tech $$tech --report $$report > $(SUPPLY_CASE_DIR)/$$case.log 2>&1; \
	  status=$$?; \
	  grep -E '^FAIL' $(SUPPLY_CASE_DIR)/$$case.log; \
	  case $$case in \
	    hot) expected='^FAIL (drop|current)/' ;; \
	    limit) expected='^FAIL current/[^/]+/Metal3: the technology LEF gives Metal3 no DCCURRENTDENSITY' ;; \
	    row) expected='^FAIL supply: .*current\.csv:[0-9]+: 3 fields' ;; \
	    failed) expected="^FAIL supply: .*ir check ended 'fail'" ;; \
	  esac; \
	  if [ $$status -eq 0 ]; then echo "check-supply-case: FAIL: the check passed the $$case case"; failed=1; \
	  elif [ $$case = hot ] && ! { grep -qE '^FAIL drop/' $(SUPPLY_CASE_DIR)/$$case.log && \
	    grep -qE '^FAIL current/' $(SUPPLY_CASE_DIR)/$$case.log; }; then \
	    echo "check-supply-case: FAIL: the $$case case lacks a failed drop or current line"; failed=1; \
	  elif ! grep -qE "$$expected" $(SUPPLY_CASE_DIR)/$$case.log; then \
	    echo "check-supply-case: FAIL: the $$case case failed without the expected line"; failed=1; \
	  else echo "check-supply-case: the $$case case was caught"; fi; \
	done; \
	exit $$failed

# Decap share and spare groups of the layout
check-cells:
	KIT_DIR=$(KIT_DIR) CHECK_DEF=$(CHECK_DEF) $(PNR) -exit scripts/check_cells.tcl

# The same check with decap or spare groups taken out, or spares tripled, each of which
# must fail with its own line
check-cells-case:
	rm -rf $(CELLS_CASE_DIR)
	mkdir -p $(CELLS_CASE_DIR)
	@test -f $(CHECK_DEF) || { echo "check-cells-case: no layout $(CHECK_DEF)"; exit 1; }
	@failed=0; \
	for case in decap_removed spares_removed spares_tripled; do \
	  KIT_DIR=$(KIT_DIR) CHECK_DEF=$(CHECK_DEF) CASE_SCRIPT=tests/cases/cells_$$case.tcl \
	    $(PNR) -exit scripts/check_cells.tcl > $(CELLS_CASE_DIR)/$$case.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|case)' $(CELLS_CASE_DIR)/$$case.log; \
	  case $$case in \
	    decap_removed) expected='^FAIL decap_share' ;; \
	    spares_removed) expected='^FAIL spare_distance' ;; \
	    spares_tripled) expected='^FAIL spare_area' ;; \
	  esac; \
	  if [ $$status -eq 0 ]; then echo "check-cells-case: FAIL: the check passed the $$case case"; failed=1; \
	  elif ! grep -qE "$$expected" $(CELLS_CASE_DIR)/$$case.log; then \
	    echo "check-cells-case: FAIL: the $$case case failed without the expected line"; failed=1; \
	  elif [ $$case = spares_removed ] && ! grep -qE '^FAIL spare_groups: .* 1 inputs not on a tie net' $(CELLS_CASE_DIR)/$$case.log; then \
	    echo "check-cells-case: FAIL: the cut spare input was not reported"; failed=1; \
	  else echo "check-cells-case: the $$case case was caught"; fi; \
	done; \
	exit $$failed

# Wide TopMetal2 spacing of the GDS, the kit's rule TM2.bR (scripts/check_topmetal2.py says why it
# stands in for the kit's deck)
TOPMETAL2_GDS ?= $(PNR_DIR)/final.gds
TOPMETAL2_PYTHON ?= $(PYTHON_EXE)
TOPMETAL2_CASE_DIR := $(CHECKS_DIR)/topmetal2_case

.PHONY: check-topmetal2 check-topmetal2-case

check-topmetal2:
	@test -f $(TOPMETAL2_GDS) || { echo "check-topmetal2: no GDS $(TOPMETAL2_GDS)"; exit 1; }
	$(TOPMETAL2_PYTHON) scripts/check_topmetal2.py $(TOPMETAL2_GDS) --top sdu_chip

# The same check on two wide TopMetal2 lines 3 um apart, which must fail with one marker
check-topmetal2-case:
	rm -rf $(TOPMETAL2_CASE_DIR)
	mkdir -p $(TOPMETAL2_CASE_DIR)
	$(TOPMETAL2_PYTHON) tests/cases/topmetal2_close_lines.py $(TOPMETAL2_CASE_DIR)/close_lines.gds sdu_chip
	@$(TOPMETAL2_PYTHON) scripts/check_topmetal2.py $(TOPMETAL2_CASE_DIR)/close_lines.gds --top sdu_chip \
	  > $(TOPMETAL2_CASE_DIR)/check.log 2>&1; \
	status=$$?; \
	cat $(TOPMETAL2_CASE_DIR)/check.log; \
	if [ $$status -eq 0 ]; then echo "check-topmetal2-case: FAIL: the check passed the case"; exit 1; \
	elif ! grep -qE '^FAIL TM2.bR: 1 marker,' $(TOPMETAL2_CASE_DIR)/check.log || \
	  ! grep -qE '^  marker at \(100.00, 21.50\): space 3.00 um' $(TOPMETAL2_CASE_DIR)/check.log; then \
	  echo "check-topmetal2-case: FAIL: the case failed without the expected marker"; exit 1; \
	else echo "check-topmetal2-case: the case was caught"; fi
