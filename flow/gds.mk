# Final GDS of sdu_chip, included by the top Makefile
# The step streams the routed DEF with the kit's cells, adds the kit's seal ring and our
# own fill, and leaves the seal ring's own GDS beside the result.

KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_DIR ?= build/pnr
GDS_PYTHON ?= $(PYTHON_EXE)
KLAYOUT ?= klayout

.PHONY: gds

gds: $(PNR_DIR)/final.gds

GDS_INPUTS = flow/gds.py

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def $(STEP_SUMS)/gds.sum
	$(GDS_PYTHON) flow/gds.py --def $< --gds $@ --kit $(KIT_DIR) --klayout $(KLAYOUT) \
	  > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -12 $(PNR_DIR)/gds.log
