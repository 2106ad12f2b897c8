# Hobartin-ILU build. Synthesis and tool settings are in tools/tools.mk, layout in flow/layout.mk.
SHELL := /bin/bash
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEVELS := ilu_lane ilu_dispatch ilu_top

.PHONY: all synth validate lock FORCE
all: synth

# LEVELS
# RTL file lists come from each level's design description.
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

ilu_lane_TOP := ilu_lane
ilu_lane_FILES := $(call design_files,ilu_lane)
ilu_lane_SDC := constraints/ilu_lane_func.sdc
ilu_lane_MACRO_LIBS := $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeregfile_128x64.lib
ilu_lane_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeregfile_128x64.lef
ilu_lane_RESETS := rst_n

ilu_dispatch_TOP := ilu_dispatch
ilu_dispatch_FILES := $(call design_files,ilu_dispatch)
ilu_dispatch_SDC := constraints/ilu_dispatch_func.sdc
ilu_dispatch_MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib
ilu_dispatch_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeram_256x64.lef
ilu_dispatch_RESETS := rst_n

# The partitions are black boxes at the top, read from their abstracts and slow views, which the
# layout include makes before the top's synthesis; without that include, from the ports of their
# RTL. These are expanded when the recipe runs.
PARTITION_LIBS = $(wildcard build/ilu_lane/ilu_lane_ss.lib build/ilu_dispatch/ilu_dispatch_ss.lib)
PARTITION_LEFS = $(wildcard build/ilu_lane/ilu_lane.lef build/ilu_dispatch/ilu_dispatch.lef)
TOP_ALL_FILES := $(call design_files,ilu_top)
PARTITION_FILES := $(filter rtl/lane/% rtl/dispatch/%,$(TOP_ALL_FILES))

ilu_top_TOP := ilu_top
ilu_top_FILES = $(filter-out $(PARTITION_FILES),$(TOP_ALL_FILES)) $(if $(PARTITION_LIBS),,rtl/lane/ilu_lane.sv rtl/dispatch/ilu_dispatch.sv)
ilu_top_SDC := constraints/ilu_top_func.sdc
ilu_top_MACRO_LIBS = views/core_pll_ss.lib $(PARTITION_LIBS)
ilu_top_LEFS = $(CELL_LEFS) views/core_pll.lef $(PARTITION_LEFS)
ilu_top_BOXES = $(if $(PARTITION_LIBS),,ilu_lane ilu_dispatch)
ilu_top_RESETS := rst_n ring_rst_n

# INPUT HASHES
# A stage is redone when the content of its inputs changes, not their dates.
build/%/synth.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_FILES) $($*_SDC) $($*_MACRO_LIBS) $($*_LEFS) $(SYNTH_SCRIPT); \
	   echo '$(SYNTH_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/tools.mk
-include flow/layout.mk
include model/murphi/model.mk

# SYNTHESIS
.PHONY: synth-lane synth-dispatch synth-top
synth: synth-lane synth-dispatch synth-top
synth-lane: build/ilu_lane/synth.v
synth-dispatch: build/ilu_dispatch/synth.v
synth-top: build/ilu_top/synth.v

# SIGN-OFF CHECKS
# Constraints on the synthesized netlist, and the design descriptions against the sources.
.PHONY: early-lane early-dispatch early-top design-lane design-dispatch design-top
early-lane: build/ilu_lane/synth.v
	signoff run signoff/ilu_lane.toml -j $(THREADS) --early $< --out build/signoff-ilu_lane-early
early-dispatch: build/ilu_dispatch/synth.v
	signoff run signoff/ilu_dispatch.toml -j $(THREADS) --early $< --out build/signoff-ilu_dispatch-early
# Until layout writes the partitions' typical and fast views, the early run times every corner with the slow one.
view_or_slow = $(if $(wildcard build/$(1)/$(1)_$(2).lib),build/$(1)/$(1)_$(2).lib,build/$(1)/$(1)_ss.lib)
EARLY_TOP_VIEWS = -D lane_typical=$(call view_or_slow,ilu_lane,tt) -D lane_fast=$(call view_or_slow,ilu_lane,ff) \
  -D dispatch_typical=$(call view_or_slow,ilu_dispatch,tt) -D dispatch_fast=$(call view_or_slow,ilu_dispatch,ff)

early-top: build/ilu_top/synth.v
	signoff run signoff/ilu_top.toml -j $(THREADS) $(EARLY_TOP_VIEWS) --early $< --out build/signoff-ilu_top-early

design-lane design-dispatch design-top: design-%:
	signoff run signoff/ilu_$*.toml -j $(THREADS) --only lock,design --out build/signoff-ilu_$*-design

validate:
	for level in $(LEVELS); do signoff validate signoff/$$level.toml || exit 1; done

lock:
	signoff lock

.PRECIOUS: build/%/synth.sha256
FORCE:

-include ci.mk
include checks.mk

# SIGN-OFF AND HAND-OFF
# Every level from a clean checkout to GDS, then the sign-off command at each level, the two
# partitions side by side (their output in build/signoff-<level>.log) and the top after them,
# and the project's own checks. The top reads the partitions' GDS, LEF and views, and its
# levels check reads the partitions' runs. The own checks are the scan shift, flat timing, design
# figures, the floorplan check of every level, the metal rules over every level's whole die, the
# four-state reset simulation, the ring's
# bench of short losses of lock, the lane testbench with its forwards check, the proof of the core reset in the test modes, and the
# coupling check (every level and the flat run under the router's coupling model). A release run
# passes SIGNOFF_FLAGS=--release.
.PHONY: signoff handoff
SIGNOFF_THREADS ?= 6
SIGNOFF_FLAGS ?=

signoff: gds views
	@status=0; \
	$(MAKE) check-bump-sources || status=1; \
	for level in ilu_lane ilu_dispatch; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$$level \
	    > build/signoff-$$level.log 2>&1 & \
	done; \
	for level in ilu_lane ilu_dispatch; do wait -n || status=1; done; \
	for level in ilu_lane ilu_dispatch; do tail -n 1 build/signoff-$$level.log; done; \
	signoff run signoff/ilu_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/ilu_top || status=1; \
	$(MAKE) scan-shift flat-timing design-figures check-floorplan check-metal-rules bench-x ring-cut-bench lane-bench lane-bench-forwards check-core-reset || status=1; \
	$(MAKE) coupling-check || status=1; \
	exit $$status

# The hand-off set of every level in build/handoff, with the parasitics that sign-off extracted:
# layouts, netlists, SPEF at each corner, SDC by mode, every level's LEF and Liberty views, the
# PLL's views, port budgets and the flat timing reports. handoff-set takes what build/ holds and
# fails if any of it is missing, then loads the set's views back into the timer.
.PHONY: handoff-set check-views
HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 3

handoff: signoff
	$(MAKE) views-ilu_top
	$(MAKE) handoff-sdc
	$(MAKE) handoff-set

# HAND-OFF SDC
# Each level's SDC for each mode, written by the timer from the committed constraints on the routed
# block (scripts/handoff_sdc.tcl), with every port budget naming its reference register's clock pin
# so that the files need nothing outside the set. Each written file is loaded with the routed
# netlist and the sign-off parasitics, and its port slacks at SS and FF must equal those of the
# committed constraints (scripts/compare_port_slacks.py). The same comparison must fail on a copy
# of the top's functional file whose reference pins are replaced by their SS arrival as numbers.
.PHONY: handoff-sdc
HANDOFF_SDC_DIR := build/handoff_sdc
HANDOFF_SDC_LEVELS := ilu_lane ilu_dispatch ilu_top
HANDOFF_SDC_MODES := func shift capture
HANDOFF_SDC_SIGNOFF_DIR ?= build/signoff
handoff_sdc_env = LEVEL=$(1) DIR=$(HANDOFF_SDC_SIGNOFF_DIR)/$(1) THREADS=$(HANDOFF_THREADS) \
  VIEWS="ilu_lane build/ilu_lane ilu_dispatch build/ilu_dispatch"
handoff_sdc_run = $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl

handoff-sdc:
	@rm -rf $(HANDOFF_SDC_DIR) && mkdir -p $(HANDOFF_SDC_DIR)
	@status=0; \
	for level in $(HANDOFF_SDC_LEVELS); do for mode in $(HANDOFF_SDC_MODES); do \
	  base=$(HANDOFF_SDC_DIR)/$${level}_$$mode; numeric=; \
	  if [ $$level-$$mode = ilu_top-func ]; then numeric="NUMERIC_OUT=$(HANDOFF_SDC_DIR)/numeric_$${level}_$$mode.sdc"; fi; \
	  env $(call handoff_sdc_env,$$level) ACTION=write SDC=constraints/$${level}_$$mode.sdc OUT=$$base.sdc $$numeric \
	    $(handoff_sdc_run) > $$base.write.log 2>&1 && grep -qx 'HANDOFF SDC WRITTEN' $$base.write.log \
	  || { status=1; echo "$$level $$mode: writing failed, see $$base.write.log"; grep 'FAIL' $$base.write.log; continue; }; \
	  for side in committed written; do \
	    sdc=$$( [ $$side = committed ] && echo constraints/$${level}_$$mode.sdc || echo $$base.sdc ); \
	    env $(call handoff_sdc_env,$$level) ACTION=slacks SDC=$$sdc OUT=$$base.$$side.txt \
	      $(handoff_sdc_run) > $$base.$$side.log 2>&1 && grep -qx 'HANDOFF SDC SLACKS' $$base.$$side.log \
	    || { status=1; echo "$$level $$mode: port slacks of the $$side file failed, see $$base.$$side.log"; }; \
	  done; \
	  python3 scripts/compare_port_slacks.py $$base.committed.txt $$base.written.txt --label "$$level $$mode" \
	    > $$base.compare.txt 2>&1 || status=1; \
	  tail -n 1 $$base.compare.txt; \
	done; done; \
	base=$(HANDOFF_SDC_DIR)/numeric_ilu_top_func; \
	env $(call handoff_sdc_env,ilu_top) ACTION=slacks SDC=$$base.sdc OUT=$$base.slacks.txt \
	  $(handoff_sdc_run) > $$base.slacks.log 2>&1 && grep -qx 'HANDOFF SDC SLACKS' $$base.slacks.log \
	|| { status=1; echo "numeric file: port slacks failed, see $$base.slacks.log"; }; \
	python3 scripts/compare_port_slacks.py $(HANDOFF_SDC_DIR)/ilu_top_func.committed.txt $$base.slacks.txt \
	  --label "ilu_top func, numeric references at SS" > $$base.compare.txt 2>&1; \
	if grep -q '^COMPARE PORT SLACKS FAIL ilu_top func, numeric' $$base.compare.txt; then \
	  echo "the comparison fails on the numeric file, as it must:"; grep ' ff \| ss ' $$base.compare.txt | grep largest; \
	else status=1; echo "HANDOFF SDC FAIL: the comparison did not fail on the numeric file"; tail -n 3 $$base.compare.txt; fi; \
	if [ $$status = 0 ]; then echo "HANDOFF SDC PASS"; else echo "HANDOFF SDC FAIL"; fi; exit $$status

handoff-set:
	python3 scripts/handoff_manifest.py --build build --out $(HANDOFF_DIR)
	$(MAKE) check-views VIEW_FOLDERS="$(foreach level,ilu_lane ilu_dispatch ilu_top core_pll,$(level) $(HANDOFF_DIR)/$(level))" \
	  VIEW_NETLIST=$(HANDOFF_DIR)/ilu_top/ilu_top.v

# Every level's LEF and Liberty views at each corner, read back into the timer, with the top's
# netlist linked on the partitions' and the PLL's. VIEW_FOLDERS pairs each cell with the folder
# of its views.
VIEW_FOLDERS ?= ilu_lane build/ilu_lane ilu_dispatch build/ilu_dispatch ilu_top build/ilu_top core_pll views
VIEW_NETLIST ?= build/ilu_top/final.v

check-views:
	@mkdir -p $(CHECKS_DIR)
	@VIEWS="$(VIEW_FOLDERS)" NETLIST=$(VIEW_NETLIST) openroad -exit -no_splash -threads $(HANDOFF_THREADS) \
	  scripts/check_views.tcl > $(CHECKS_DIR)/check_views.log 2>&1; \
	grep '^FAIL\|^\[ERROR\|agree$$\|^ilu_top links\|^CHECK VIEWS' $(CHECKS_DIR)/check_views.log; \
	grep -qx 'CHECK VIEWS PASS' $(CHECKS_DIR)/check_views.log
