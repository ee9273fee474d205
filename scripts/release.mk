# Release 1.0 against the sha256 of its synthesized netlist and final layouts
# Sources up to commit c881d7e give the released netlist and both released DEFs, byte for byte.
# The function repairs after it change all three, so these targets and release-s8 run only on a
# checkout of that commit, and neither the build nor CI calls them.

RELEASE_SUMS := runs/release_1_0.sha256
RELEASE_CASE_DIR ?= build/release_case
RELEASE_NETLIST_KEY := build/synth/sdu_chip.v
RELEASE_DEF_KEY := build/pnr/final.def
RELEASE_ECO_DEF_KEY := build/pnr/eco/final.def

.PHONY: check-release-netlist check-release-netlist-case check-release-layouts check-release-layouts-case

# The release is the six-slot product only
RELEASE_PRODUCT := $(if $(filter-out sdu_chip,$(PRODUCT)),,sdu_chip)
release_product = test -n "$(RELEASE_PRODUCT)" || \
  { echo "FAIL release: PRODUCT $(PRODUCT) is not release 1.0's sdu_chip"; exit 1; }

# $(call release_compare,KEY,FILE) compares FILE with the release's sha256 of KEY in a subshell
release_compare = ( \
  expected=$$(awk -v key='$(1)' 'length($$1) == 64 && $$2 == key { print $$1 }' $(RELEASE_SUMS)); \
  if [ -z "$$expected" ]; then echo "FAIL release $(1): no sha256 for it in $(RELEASE_SUMS)"; exit 1; fi; \
  if [ ! -f '$(2)' ]; then echo "FAIL release $(1): $(2) is missing"; exit 1; fi; \
  actual=$$(sha256sum '$(2)' | cut -d ' ' -f 1); \
  if [ "$$actual" != "$$expected" ]; then \
    echo "FAIL release $(1): $(2) has sha256 $$actual, release 1.0 has $$expected"; exit 1; \
  fi; \
  echo "PASS release $(1): $(2) has release 1.0's sha256 $$expected" )

# $(call release_case,NAME,KEY,FILE,EXPECTED) runs the comparison on a bad FILE, which must fail
# with the FAIL line EXPECTED; its log goes beside FILE
release_case = \
  $(call release_compare,$(2),$(3)) > $(dir $(3))$(1).log 2>&1; \
  status=$$?; \
  cat $(dir $(3))$(1).log; \
  if [ $$status -eq 0 ]; then echo "$@: FAIL: the comparison passed the $(1) case"; failed=1; \
  elif ! grep -qE '^FAIL release $(2): $(4)' $(dir $(3))$(1).log; then \
    echo "$@: FAIL: the $(1) case failed without its FAIL line"; failed=1; \
  else echo "$@: the $(1) case was caught"; fi

# $(call release_changed_copy,FILE,COPY) writes COPY with exactly one line of FILE changed
release_changed_copy = \
  awk -f tests/cases/release_changed_line.awk $(1) > $(2) || \
    { echo "$@: FAIL: no line of $(1) could be changed"; exit 1; }; \
  test "$$(diff $(1) $(2) | grep -c '^[<>]')" = 2 || \
    { echo "$@: FAIL: the copy of $(1) does not differ from it in exactly one line"; exit 1; }

# Synthesized netlist of the default build
check-release-netlist: $(if $(RELEASE_PRODUCT),$(SYNTH_NETLIST))
	@$(release_product)
	@$(call release_compare,$(RELEASE_NETLIST_KEY),$(SYNTH_NETLIST))

# The same comparison on a copy with one cell resized, and on a missing netlist
check-release-netlist-case: $(if $(RELEASE_PRODUCT),$(SYNTH_NETLIST))
	@$(release_product)
	@test -f $(SYNTH_NETLIST) || { echo "$@: FAIL: no netlist $(SYNTH_NETLIST)"; exit 1; }
	rm -rf $(RELEASE_CASE_DIR)/netlist
	mkdir -p $(RELEASE_CASE_DIR)/netlist
	@$(call release_changed_copy,$(SYNTH_NETLIST),$(RELEASE_CASE_DIR)/netlist/changed.v)
	@failed=0; \
	$(call release_case,netlist_changed,$(RELEASE_NETLIST_KEY),$(RELEASE_CASE_DIR)/netlist/changed.v,.* has sha256 [0-9a-f]+); \
	$(call release_case,netlist_missing,$(RELEASE_NETLIST_KEY),$(RELEASE_CASE_DIR)/netlist/missing.v,.* is missing); \
	rm -f $(RELEASE_CASE_DIR)/netlist/changed.v; \
	exit $$failed

# Final DEFs of the frozen design and of the hand-off ECO, after a release run
check-release-layouts:
	@$(release_product)
	@failed=0; \
	$(call release_compare,$(RELEASE_DEF_KEY),$(PNR_DIR)/final.def) || failed=1; \
	$(call release_compare,$(RELEASE_ECO_DEF_KEY),$(ECO_DIR)/final.def) || failed=1; \
	exit $$failed

# The same comparisons on copies with one cell moved by a site, and on a missing DEF
check-release-layouts-case:
	@$(release_product)
	@test -f $(PNR_DIR)/final.def || { echo "$@: FAIL: no layout $(PNR_DIR)/final.def"; exit 1; }
	@test -f $(ECO_DIR)/final.def || { echo "$@: FAIL: no layout $(ECO_DIR)/final.def"; exit 1; }
	rm -rf $(RELEASE_CASE_DIR)/layouts
	mkdir -p $(RELEASE_CASE_DIR)/layouts
	@$(call release_changed_copy,$(PNR_DIR)/final.def,$(RELEASE_CASE_DIR)/layouts/changed.def)
	@$(call release_changed_copy,$(ECO_DIR)/final.def,$(RELEASE_CASE_DIR)/layouts/changed_eco.def)
	@failed=0; \
	$(call release_case,def_changed,$(RELEASE_DEF_KEY),$(RELEASE_CASE_DIR)/layouts/changed.def,.* has sha256 [0-9a-f]+); \
	$(call release_case,eco_def_changed,$(RELEASE_ECO_DEF_KEY),$(RELEASE_CASE_DIR)/layouts/changed_eco.def,.* has sha256 [0-9a-f]+); \
	$(call release_case,def_missing,$(RELEASE_DEF_KEY),$(RELEASE_CASE_DIR)/layouts/missing.def,.* is missing); \
	$(call release_case,eco_def_missing,$(RELEASE_ECO_DEF_KEY),$(RELEASE_CASE_DIR)/layouts/missing_eco.def,.* is missing); \
	rm -f $(RELEASE_CASE_DIR)/layouts/changed.def $(RELEASE_CASE_DIR)/layouts/changed_eco.def; \
	exit $$failed

# Release 1.1, from a clean checkout: release 1.0's two layouts built again from the current sources and
# compared with their sha256 (and the comparison's case), then the derivative's whole sign-off run with
# --release and every own script with its case target. Each part runs even when an earlier one failed.
.PHONY: release-s8
release-s8:
	@failed=0; \
	$(MAKE) --no-print-directory PRODUCT=sdu_chip handoff-eco-layout || failed=1; \
	$(MAKE) --no-print-directory PRODUCT=sdu_chip check-release-layouts || failed=1; \
	$(MAKE) --no-print-directory PRODUCT=sdu_chip check-release-layouts-case || failed=1; \
	$(MAKE) --no-print-directory signoff-s8 SIGNOFF_FLAGS=--release || failed=1; \
	echo "release-s8: $$([ $$failed = 0 ] && echo PASS || echo FAIL)"; \
	exit $$failed
