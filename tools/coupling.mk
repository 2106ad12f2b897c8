# COUPLING ESTIMATE
# laypnr's estimate of coupling between neighbouring wires on each level's last
# routed database (tools/coupling_estimate.tcl). Sign-off times without
# coupling; this is a report for integration and judges nothing. It fails if
# a level's session fails or a reading is missing.
COUPLING_DIR := build/checks/coupling
COUPLING_THREADS ?= 4

.PHONY: coupling-estimate
coupling-estimate:
	@mkdir -p $(COUPLING_DIR)
	@status=0; $(foreach level,ilu_lane ilu_dispatch ilu_top, \
	  $(call layout_env,$(level)) THREADS=$(COUPLING_THREADS) CORNERS="$(LAYOUT_CORNERS)" \
	    SHIFT_SDC=$(SHIFT_SDC_$(level)) CAPTURE_SDC=$(CAPTURE_SDC_$(level)) STAGE=$(LAST_STAGE_$(level)) \
	    $(PNR) -exit -no_splash -threads $(COUPLING_THREADS) -log $(COUPLING_DIR)/$(level).log \
	    tools/coupling_estimate.tcl > /dev/null 2>&1 || { echo "$(level): the session failed"; status=1; }; \
	  for reading in plain coupling_1 coupling_2; do \
	    grep -q "^COUPLING $(level) $$reading setup -\?[0-9.]* hold -\?[0-9.]*$$" $(COUPLING_DIR)/$(level).log \
	      || { echo "$(level): no $$reading reading"; status=1; }; \
	  done;) \
	grep -h '^COUPLING' $(COUPLING_DIR)/*.log | tee $(COUPLING_DIR)/summary.txt; \
	exit $$status
