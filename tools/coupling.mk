# COUPLING CHECK
# Each level's last routed database timed under laypnr's model of a sign-off
# with coupling between neighbouring wires (tools/coupling_check.tcl), and
# the flat run of the whole block under the same model
# (scripts/flat_timing.tcl with FLAT_MODEL=1, on sign-off's netlists and
# parasitics). The bar: worst setup and hold at least 0 ps in every scene
# (func, shift, and at the top and flat capture too, at SS and FF), and no
# clock, reset, PLL or handshake net that neighbours throw, by the repairs'
# noise cures in a trial on the routed database (partition inputs and other
# thrown nets are listed). It fails when a level's session fails, or a
# scene's reading or a class's count is missing, or a bar is missed.
# COUPLING_BUILD names the folder whose layouts are read (build by default).
COUPLING_DIR := build/checks/coupling
COUPLING_THREADS ?= 4
COUPLING_BUILD ?= build
COUPLING_SCENES_ilu_lane := ss ff shift_ss shift_ff
COUPLING_SCENES_ilu_dispatch := ss ff shift_ss shift_ff
COUPLING_SCENES_ilu_top := ss ff shift_ss shift_ff capture_ss capture_ff
coupling_env = LEVEL=$(1) BUILD_DIR=$(COUPLING_BUILD)/$(1) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
  EXTRA_LEFS="$(subst build/,$(COUPLING_BUILD)/,$(EXTRA_LEFS_$(1)))" \
  EXTRA_LIBS="$(subst build/,$(COUPLING_BUILD)/,$(EXTRA_LIBS_$(1)))"

.PHONY: coupling-check coupling-check-levels
coupling-check-levels:
	@rm -rf $(COUPLING_DIR); mkdir -p $(COUPLING_DIR)
	@status=0; $(foreach level,ilu_lane ilu_dispatch ilu_top, \
	  $(call coupling_env,$(level)) THREADS=$(COUPLING_THREADS) CORNERS="$(LAYOUT_CORNERS)" \
	    SHIFT_SDC=$(SHIFT_SDC_$(level)) CAPTURE_SDC=$(CAPTURE_SDC_$(level)) STAGE=$(LAST_STAGE_$(level)) \
	    $(PNR) -exit -no_splash -threads $(COUPLING_THREADS) -log $(COUPLING_DIR)/$(level).log \
	    tools/coupling_check.tcl > /dev/null 2>&1 || { echo "FAIL $(level): the session failed"; status=1; }; \
	  for scene in $(COUPLING_SCENES_$(level)); do \
	    line=$$(grep "^COUPLING $(level) $$scene setup -\?[0-9.]* hold -\?[0-9.]*$$" $(COUPLING_DIR)/$(level).log); \
	    if [ -z "$$line" ]; then echo "FAIL $(level) $$scene: no reading"; status=1; continue; fi; \
	    set -- $$line; \
	    if awk "BEGIN{exit !($$5 >= 0 && $$7 >= 0)}"; then echo "ok   $$line"; \
	    else echo "FAIL $$line"; status=1; fi; \
	  done; \
	  for class in clock reset pll handshake partition_input other; do \
	    line=$$(grep "^NOISE $(level) $$class [0-9]*$$" $(COUPLING_DIR)/$(level).log); \
	    if [ -z "$$line" ]; then echo "FAIL $(level) thrown $$class: no count"; status=1; continue; fi; \
	    set -- $$line; \
	    if [ $$class = partition_input ] || [ $$class = other ]; then echo "list $$line"; \
	    elif [ $$4 -eq 0 ]; then echo "ok   $$line"; else echo "FAIL $$line"; status=1; fi; \
	  done; \
	  if sed -n '/^NOISE TRIAL BEGIN/,/^NOISE TRIAL END/p' $(COUPLING_DIR)/$(level).log | grep -q 'RSZ-9971'; then \
	    echo "FAIL $(level): the router finds reset nets that neighbours could flip (RSZ-9971)"; status=1; fi;) \
	exit $$status

coupling-check:
	@status=0; \
	$(MAKE) --no-print-directory coupling-check-levels 2>&1 | tee $(COUPLING_DIR).levels.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory flat-timing-model 2>&1 | tee $(COUPLING_DIR).flat.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	mkdir -p $(COUPLING_DIR); cat $(COUPLING_DIR).levels.txt $(COUPLING_DIR).flat.txt > $(COUPLING_DIR)/summary.txt; \
	rm -f $(COUPLING_DIR).levels.txt $(COUPLING_DIR).flat.txt; \
	if [ $$status -eq 0 ]; then echo "COUPLING CHECK PASS"; else echo "COUPLING CHECK FAIL"; fi; \
	exit $$status
