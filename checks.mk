CHECKS_DIR := build/checks
include tools/sim_scan.mk
include tools/lane_bench.mk
include tools/coupling.mk

.PHONY: scan-shift scan-shift-ilu_lane scan-shift-ilu_dispatch scan-shift-ilu_top flat-timing design-figures

# SCAN SHIFT
# Each level runs on the netlist of its newest stitched stage. The top takes
# the partitions' netlists in place of their black boxes, so chains 0 to 13
# are shifted through the partitions' own flops.
SCAN_STAGES := 6_final 5_fill 5_route 4_global_route 3_repair 3_cts 2_place 2_scan_stitch
SCAN_CELL_MODELS := $(foreach vt,R L SL,$(CHECKS_DIR)/models/cells_$(vt).v)
SCAN_MACROS := $(addprefix tb/models/,fakeram_256x128.v fakeram_256x64.v fakeregfile_128x64.v)
SCAN_PARTS_ilu_lane := ilu_lane
SCAN_PARTS_ilu_dispatch := ilu_dispatch
SCAN_PARTS_ilu_top := ilu_top ilu_lane ilu_dispatch
SCAN_MODELS_ilu_top := tb/models/core_pll_model.sv
scan_dir = $(CHECKS_DIR)/scan/$*

scan-shift: scan-shift-ilu_lane scan-shift-ilu_dispatch scan-shift-ilu_top

$(SCAN_CELL_MODELS) &: scripts/scan_chains.py
	python3 scripts/scan_chains.py models --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(CHECKS_DIR)/models

# A final.v older than the stitch belongs to an earlier run, so the newest
# stage written since the stitch is taken instead. SCAN_NETLIST_<level>
# names another netlist, such as an ECO's.
$(CHECKS_DIR)/scan/%/netlist.v: FORCE
	@mkdir -p $(@D)
	@if [ -n "$(SCAN_NETLIST_$*)" ]; then \
	  test -f "$(SCAN_NETLIST_$*)" || { echo "FAIL: $(SCAN_NETLIST_$*) is missing"; exit 1; }; \
	  cp $(SCAN_NETLIST_$*) $@; echo "$*: netlist $(SCAN_NETLIST_$*)"; exit 0; \
	fi; \
	stitch=build/$*/2_scan_stitch.odb; \
	test -f $$stitch || { echo "FAIL: $$stitch is missing, so $* has no chains yet"; exit 1; }; \
	if [ -f build/$*/final.v ] && [ ! build/$*/final.v -ot $$stitch ]; then \
	  cp build/$*/final.v $@; echo "$*: netlist build/$*/final.v"; \
	else \
	  for stage in $(SCAN_STAGES); do \
	    odb=build/$*/$$stage.odb; \
	    if [ -f $$odb ] && [ ! $$odb -ot $$stitch ]; then break; fi; \
	  done; \
	  echo "$*: netlist written from $$odb"; \
	  ODB=$$odb NETLIST=$@ $(SCAN_WRITE_NETLIST) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -n 20 $(@D)/netlist.log; exit 1; }; \
	fi

scan-shift-ilu_lane: $(CHECKS_DIR)/scan/ilu_lane/netlist.v
scan-shift-ilu_dispatch: $(CHECKS_DIR)/scan/ilu_dispatch/netlist.v
scan-shift-ilu_top: $(foreach part,$(SCAN_PARTS_ilu_top),$(CHECKS_DIR)/scan/$(part)/netlist.v)

# The macro and PLL models follow the testbench and take its time precision of
# 1 ps. After the cell models' 10 ps, the PLL model ran at 1.26 ns, not 1.25.
scan-shift-ilu_lane scan-shift-ilu_dispatch scan-shift-ilu_top: scan-shift-%: $(SCAN_CELL_MODELS) scripts/scan_chains.py FORCE
	@rm -f $(scan_dir)/shift.dump $(scan_dir)/sim.log
	python3 scripts/scan_chains.py trace --top $* --out $(scan_dir) \
	  --netlist $(foreach part,$(SCAN_PARTS_$*),$(CHECKS_DIR)/scan/$(part)/netlist.v) \
	  --stitch-report $(foreach part,$(SCAN_PARTS_$*),build/$(part)/scan_chains.txt)
	@printf '%s\n' $(abspath $(SCAN_CELL_MODELS) $(foreach part,$(SCAN_PARTS_$*),$(CHECKS_DIR)/scan/$(part)/netlist.v)) \
	  scan_shift_tb.sv $(abspath $(SCAN_MACROS) $(SCAN_MODELS_$*)) > $(scan_dir)/files.f
	cd $(scan_dir) && $(SCAN_SIM) > sim.log 2>&1 || { tail -n 30 sim.log; exit 1; }
	@grep -v warning $(scan_dir)/sim.log | tail -n 20
	@grep -qx 'SCAN SHIFT PASS' $(scan_dir)/sim.log || { echo "FAIL: no pass line in $(scan_dir)/sim.log"; exit 1; }
	python3 scripts/scan_chains.py analyze --chains $(scan_dir)/chains.json --dump $(scan_dir)/shift.dump

# FLAT TIMING
# Every level's netlist and parasitics as sign-off wrote them for its layout,
# taken from its output folder (signoff run --out).
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_SIGNOFF_ilu_lane ?= build/signoff/ilu_lane
FLAT_SIGNOFF_ilu_dispatch ?= build/signoff/ilu_dispatch
FLAT_SIGNOFF_ilu_top ?= build/signoff/ilu_top
FLAT_SKEW_LIMIT_PS := 62

FLAT_FILES := layout/final.v parasitics/SS.spef parasitics/FF.spef

# The inputs are linked into the run's own folder first, because a sign-off
# run that starts meanwhile empties its folder.
flat-timing:
	@rm -rf $(FLAT_DIR)/inputs $(FLAT_DIR)/summary*.txt
	@$(foreach level,ilu_lane ilu_dispatch ilu_top,$(foreach file,$(FLAT_FILES), \
	  mkdir -p $(dir $(FLAT_DIR)/inputs/$(level)/$(file)); \
	  if [ -f $(FLAT_SIGNOFF_$(level))/$(file) ]; then \
	    ln -f $(FLAT_SIGNOFF_$(level))/$(file) $(FLAT_DIR)/inputs/$(level)/$(file) \
	      || cp $(FLAT_SIGNOFF_$(level))/$(file) $(FLAT_DIR)/inputs/$(level)/$(file); \
	  else echo "$(level): $(FLAT_SIGNOFF_$(level))/$(file) is missing"; fi;))
	@status=0; for mode in func shift capture; do \
	  echo "flat timing, $$mode mode"; \
	  OUT=$(FLAT_DIR) MODE=$$mode THREADS=$(THREADS) SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
	    FLAT_DIRS="$(foreach level,ilu_lane ilu_dispatch ilu_top,$(level) $(FLAT_DIR)/inputs/$(level))" \
	    $(PNR) -exit -no_splash -threads $(THREADS) -log $(FLAT_DIR)/$$mode.log scripts/flat_timing.tcl > /dev/null 2>&1; \
	  grep -qx 'FLAT TIMING PASS' $(FLAT_DIR)/$$mode.log || { status=1; grep 'FLAT TIMING FAIL\|^Error' $(FLAT_DIR)/$$mode.log; }; \
	done; \
	{ printf '%-4s %-6s %-6s %-6s %10s %12s  %s\n' '' mode corner check wns_ps tns_ps 'worst path'; \
	  cat $(FLAT_DIR)/summary_func.txt $(FLAT_DIR)/summary_shift.txt $(FLAT_DIR)/summary_capture.txt 2>/dev/null; } > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; exit $$status

# The same under the router's coupling model (make coupling-check), in a
# folder of its own, on the inputs that flat-timing linked.
FLAT_MODEL_DIR := $(CHECKS_DIR)/flat_model
.PHONY: flat-timing-model
flat-timing-model:
	@rm -rf $(FLAT_MODEL_DIR); mkdir -p $(FLAT_MODEL_DIR)
	@$(foreach level,ilu_lane ilu_dispatch ilu_top,$(foreach file,$(FLAT_FILES), \
	  mkdir -p $(dir $(FLAT_MODEL_DIR)/inputs/$(level)/$(file)); \
	  if [ -f $(FLAT_SIGNOFF_$(level))/$(file) ]; then \
	    ln -f $(FLAT_SIGNOFF_$(level))/$(file) $(FLAT_MODEL_DIR)/inputs/$(level)/$(file) \
	      || cp $(FLAT_SIGNOFF_$(level))/$(file) $(FLAT_MODEL_DIR)/inputs/$(level)/$(file); \
	  else echo "$(level): $(FLAT_SIGNOFF_$(level))/$(file) is missing"; fi;))
	@status=0; for mode in func shift capture; do \
	  echo "flat timing under the coupling model, $$mode mode"; \
	  OUT=$(FLAT_MODEL_DIR) MODE=$$mode THREADS=$(THREADS) SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) FLAT_MODEL=1 \
	    LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    FLAT_DIRS="$(foreach level,ilu_lane ilu_dispatch ilu_top,$(level) $(FLAT_MODEL_DIR)/inputs/$(level))" \
	    $(PNR) -exit -no_splash -threads $(THREADS) -log $(FLAT_MODEL_DIR)/$$mode.log scripts/flat_timing.tcl > /dev/null 2>&1; \
	  grep -qx 'FLAT TIMING PASS' $(FLAT_MODEL_DIR)/$$mode.log || { status=1; grep 'FLAT TIMING FAIL\|^Error' $(FLAT_MODEL_DIR)/$$mode.log; }; \
	  [ -f $(FLAT_MODEL_DIR)/summary_$$mode.txt ] || { status=1; echo "FAIL flat $$mode: no summary"; }; \
	done; \
	cat $(FLAT_MODEL_DIR)/summary_*.txt 2>/dev/null | sed 's/^/flat /'; exit $$status

# DESIGN FIGURES
# Counts come from each level's final DEF, or its placement where it has not
# been routed, and utilization from the first placement, where its target
# applies. FIGURE_DEF_<level> names another DEF for the counts.
FIGURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(KIT_LEF)/$(macro).lef) \
  views/core_pll.lef build/ilu_lane/ilu_lane.lef build/ilu_dispatch/ilu_dispatch.lef
figure_def = $(or $(FIGURE_DEF_$(1)),$(firstword $(wildcard build/$(1)/final.def) build/$(1)/2_place.def))

design-figures:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/design_figures.py --lef $(FIGURE_LEFS) \
	  $(foreach level,ilu_lane ilu_dispatch ilu_top,--level $(level) $(call figure_def,$(level)) build/$(level)/2_place.def) \
	  | tee $(CHECKS_DIR)/design_figures.txt; exit $${PIPESTATUS[0]}

# BUMP FEED POINTS
# Sign-off's drop analysis at the top is fed at the bumps' points on the M9
# straps, which scripts/bump_sources.tcl derives from the top's grid into
# signoff/ilu_top_power.toml. bump-sources writes that file; check-bump-sources
# fails if the committed file no longer matches the grid that the flow builds.
.PHONY: bump-sources check-bump-sources
BUMP_SOURCES := signoff/ilu_top_power.toml

bump-sources: build/ilu_top/1_power_grid.odb scripts/bump_sources.tcl
	DB=$< OUT=$(BUMP_SOURCES) $(PNR) -exit -no_splash scripts/bump_sources.tcl

check-bump-sources: build/ilu_top/1_power_grid.odb scripts/bump_sources.tcl
	@mkdir -p $(CHECKS_DIR)
	@DB=$< OUT=$(CHECKS_DIR)/ilu_top_power.toml $(PNR) -exit -no_splash scripts/bump_sources.tcl \
	  > $(CHECKS_DIR)/bump_sources.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/bump_sources.log; exit 1; }
	@if cmp -s $(CHECKS_DIR)/ilu_top_power.toml $(BUMP_SOURCES); then \
	  echo "ok: $(BUMP_SOURCES) matches the top's grid"; \
	else \
	  echo "FAIL: $(BUMP_SOURCES) differs from the feed points of the top's grid (make bump-sources)"; exit 1; \
	fi

# CELL COUNTS
# Each level's synthesized netlist against its final one. The stage DEFs give
# the stage at which layout added a cell, and the final DEF must hold the same
# cells as the final netlist.
.PHONY: cell-counts
COUNT_STAGES := 2_global_place 2_scan_stitch 2_place 3_cts 3_repair 4_global_route

cell-counts:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_counts.py --lef $(FIGURE_LEFS) \
	  $(foreach level,ilu_lane ilu_dispatch ilu_top,--level $(level) build/$(level)/synth.v build/$(level)/final.v \
	    --stages $(level) $(foreach stage,$(COUNT_STAGES),$(stage)=build/$(level)/$(stage).def) final=build/$(level)/final.def) \
	  | tee $(CHECKS_DIR)/cell_counts.txt; exit $${PIPESTATUS[0]}

# CORE RESET IN TEST MODES
# The shift and capture constraints cut the paths from the ring's core-reset
# control register to the core reset's loads, on the written reason that the
# core reset is rst_n while scan_mode is 1. scripts/check_core_reset.py proves
# that on the top's final netlist with Yosys's SAT solver, and then proves it
# false on a copy with scan_mode's loads tied to 0, which must fail.
CORE_RESET_DIR := $(CHECKS_DIR)/core_reset
CORE_RESET_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
  OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CORE_RESET_INPUTS = --netlist build/ilu_top/final.v \
  --blocks views/core_pll.v build/ilu_lane/final.v build/ilu_dispatch/final.v \
  --liberty $(CORE_RESET_LIBS) --out $(CORE_RESET_DIR)

.PHONY: check-core-reset
check-core-reset:
	python3 scripts/check_core_reset.py $(CORE_RESET_INPUTS)
	python3 scripts/check_core_reset.py --bad $(CORE_RESET_INPUTS)

# METAL RULES OVER THE WHOLE DIE
# Sign-off runs the kit's deck on a sample of a large die's windows. Two groups
# of the design rule manual's metal rules are checked here on every shape of
# each level's GDS (scripts/check_metal_rules.py): the width rule W.3 on M4 to
# M7, and the spacing at short edges on M1 to M3 (S.1 to S.6), whose coding in
# the kit's deck passes tip gaps. Each level's top routing layer comes from its
# layout settings. check-metal-rules-cases runs the check on a layout that
# breaks each rule once, which must fail naming every rule, and on the same
# shapes with legal widths and gaps, which must pass.
METAL_RULES_DIR := $(CHECKS_DIR)/metal_rules
METAL_RULES_THREADS ?= 4
top_layer = $(shell sed -n 's/^set max_layer \(M[0-9]\).*/\1/p' flow/$(1)/settings.tcl)

.PHONY: check-metal-rules check-metal-rules-cases $(addprefix check-metal-rules-,$(LEVELS))
check-metal-rules: $(addprefix check-metal-rules-,$(LEVELS))

$(addprefix check-metal-rules-,$(LEVELS)): check-metal-rules-%: build/%/final.gds scripts/check_metal_rules.py
	@mkdir -p $(METAL_RULES_DIR)
	python3 scripts/check_metal_rules.py --gds $< --top-layer $(call top_layer,$*) \
	  --threads $(METAL_RULES_THREADS) --report $(METAL_RULES_DIR)/$*.txt

check-metal-rules-cases: scripts/check_metal_rules.py tests/metal_rules/make_cases.py
	@mkdir -p $(METAL_RULES_DIR)/cases
	python3 tests/metal_rules/make_cases.py $(METAL_RULES_DIR)/cases
	python3 scripts/check_metal_rules.py --gds $(METAL_RULES_DIR)/cases/good.gds --top-layer M7 --flat \
	  --report $(METAL_RULES_DIR)/cases/good.txt
	@status=0; python3 scripts/check_metal_rules.py --gds $(METAL_RULES_DIR)/cases/bad.gds --top-layer M7 --flat \
	  --report $(METAL_RULES_DIR)/cases/bad.txt > /dev/null || status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL: the layout that breaks every rule gave exit $$status, not 1"; exit 1; fi; \
	missing=$$(for rule in $$(cat $(METAL_RULES_DIR)/cases/rules.txt); do \
	  grep -q "^$$rule [1-9][0-9]* markers" $(METAL_RULES_DIR)/cases/bad.txt || echo $$rule; done); \
	if [ -n "$$missing" ]; then echo "FAIL: the check missed $$missing in the bad layout"; exit 1; fi; \
	echo "PASS: the bad layout fails on each of its $$(wc -l < $(METAL_RULES_DIR)/cases/rules.txt) rules, the good one passes"
