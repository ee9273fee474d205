# Clock report and pictures of the layout, included by the top Makefile
# The place-and-route command, $(PNR), comes from the tools' make include.

KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_DIR ?= build/pnr
FUNC_SDC ?= constraints/func.sdc
OPENROAD ?= openroad
PYTHON ?= python3
REPORT_THREADS ?= 2

.PHONY: clock-report congestion-picture layout-picture

# Insertion delay and skew of every clock
# Each corner is timed in a session of its own, as sign-off does.
CLOCK_DB ?= $(PNR_DIR)/final.odb
CLOCK_DIR ?= build/clocks
CLOCK_CORNERS := slow fast
CLOCK_REPORTS := $(CLOCK_CORNERS:%=clock-report-%)

clock-report: $(CLOCK_REPORTS)
	@grep -hE '^clock [^ ]+ [a-z]+:' $(CLOCK_CORNERS:%=$(CLOCK_DIR)/clock_%.rpt)

.PHONY: $(CLOCK_REPORTS)
$(CLOCK_REPORTS): clock-report-%:
	mkdir -p $(CLOCK_DIR)/$*
	CORNER=$* LAYOUT_DB=$(CLOCK_DB) SDC=$(FUNC_SDC) FLOW_DIR=flow KIT_DIR=$(KIT_DIR) PNR_DIR=$(CLOCK_DIR)/$* \
	  THREADS=$(REPORT_THREADS) CLOCK_REPORT=$(CLOCK_DIR)/clock_$*.rpt \
	  $(PNR) -exit -log $(CLOCK_DIR)/clock_$*.log scripts/clock_report.tcl

# Terms of the sort pulse window: the line count crossing's path delay, the pix_clk and clk insertion
# delays at its two registers, their sum and the sort outputs' clock-to-pin delay, each corner in a session
# of its own. A corner fails when the pulse would leave its one-cycle window.
WINDOW_DB ?= $(PNR_DIR)/final.odb
WINDOW_DIR ?= $(patsubst %/pnr,%,$(PNR_DIR))/pulse_window
WINDOW_REPORTS := $(CLOCK_CORNERS:%=pulse-window-%)

.PHONY: pulse-window pulse-window-case $(WINDOW_REPORTS)
pulse-window: $(WINDOW_REPORTS)
	@grep -hE '^(line count|sort_out|pulse window) ' $(CLOCK_CORNERS:%=$(WINDOW_DIR)/window_%.rpt)

$(WINDOW_REPORTS): pulse-window-%:
	mkdir -p $(WINDOW_DIR)/$*
	CORNER=$* LAYOUT_DB=$(WINDOW_DB) SDC=$(FUNC_SDC) FLOW_DIR=flow KIT_DIR=$(KIT_DIR) PNR_DIR=$(WINDOW_DIR)/$* \
	  THREADS=$(REPORT_THREADS) WINDOW_REPORT=$(WINDOW_DIR)/window_$*.rpt \
	  $(PNR) -exit -log $(WINDOW_DIR)/window_$*.log scripts/pulse_window.tcl

# The same check must fail at the slow corner when the core tree is 7.3 ns (a period) earlier, and at the
# fast corner when it is 7.3 ns later
pulse-window-case:
	@failed=0; \
	for case in slow:-7.3 fast:7.3; do \
	  corner=$${case%%:*}; shift=$${case#*:}; \
	  mkdir -p $(WINDOW_DIR)/case_$$corner; \
	  if CORNER=$$corner LAYOUT_DB=$(WINDOW_DB) SDC=$(FUNC_SDC) FLOW_DIR=flow KIT_DIR=$(KIT_DIR) \
	    PNR_DIR=$(WINDOW_DIR)/case_$$corner THREADS=$(REPORT_THREADS) WINDOW_CASE_CLK_SHIFT_NS=$$shift \
	    WINDOW_REPORT=$(WINDOW_DIR)/case_$$corner.rpt \
	    $(PNR) -exit -log $(WINDOW_DIR)/case_$$corner.log scripts/pulse_window.tcl > /dev/null; then \
	    echo "pulse-window-case: the $$corner case (clk $$shift ns) was not caught"; failed=1; \
	  elif grep -q "^pulse window $$corner: MISSED" $(WINDOW_DIR)/case_$$corner.rpt; then \
	    echo "pulse-window-case: the $$corner case (clk $$shift ns) was caught"; \
	  else \
	    echo "pulse-window-case: the $$corner case (clk $$shift ns) stopped without a verdict"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Overflowing gcells of global routing over the floorplan
CONGESTION_REPORT ?= $(PNR_DIR)/groute_congestion.rpt
CONGESTION_DEF ?= $(PNR_DIR)/groute.def
CONGESTION_PICTURE ?= runs/groute_congestion.png

congestion-picture:
	mkdir -p $(dir $(CONGESTION_PICTURE))
	$(PYTHON) scripts/congestion_picture.py --report $(CONGESTION_REPORT) --def $(CONGESTION_DEF) \
	  --lef-dir $(KIT_DIR)/lef --out $(CONGESTION_PICTURE)

# The routed layout, drawn by the open tool
LAYOUT_PICTURE ?= runs/layout_final.png

layout-picture:
	@test -f $(PNR_DIR)/final.def || { echo "layout-picture: no layout $(PNR_DIR)/final.def"; exit 1; }
	mkdir -p $(dir $(LAYOUT_PICTURE))
	rm -f $(LAYOUT_PICTURE)
	KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(PNR_DIR)/final.def PICTURE=$(LAYOUT_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(REPORT_THREADS) -gui -exit flow/picture_final.tcl
	@test -f $(LAYOUT_PICTURE) || { echo "layout-picture: no picture was written"; exit 1; }

# Slack of the layout steps against sign-off's, at sign-off's worst 100 endpoints of each mode,
# corner and check, from a sign-off run's out folder on the same layout. The steps' view is that of
# the last repair, on the finished database before the bond pads go in.
CORRELATION_DB ?= $(PNR_DIR)/finished.odb
CORRELATION_DIR ?= build/correlation
SIGNOFF_OUT ?= build/signoff/sdu_chip

.PHONY: timing-correlation
timing-correlation:
	mkdir -p $(CORRELATION_DIR)
	LAYOUT_DB=$(CORRELATION_DB) OUT_DIR=$(CORRELATION_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=constraints/shift.sdc \
	  BIST_SDC=constraints/bist.sdc FLOW_DIR=flow KIT_DIR=$(KIT_DIR) PNR_DIR=$(CORRELATION_DIR) \
	  THREADS=$(REPORT_THREADS) $(PNR_HOOKS) $(PNR) -exit -log $(CORRELATION_DIR)/endpoints.log \
	  scripts/timing_endpoints.tcl
	$(PYTHON) scripts/timing_correlation.py --flow $(CORRELATION_DIR) --signoff $(SIGNOFF_OUT) \
	  | tee $(CORRELATION_DIR)/correlation.txt
