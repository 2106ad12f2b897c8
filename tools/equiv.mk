# EQUIVALENCE
# eqcheck proves the lane's netlist after scan stitching against its RTL. It refuses a path
# through a symbolic link and inputs in its own folder, so it runs in the resolved folder with
# its inputs in in/ below it. Only exit 0 passes. The scan outputs are taken off the reference
# and off a copy of the netlist.
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_STAGE ?= 2_scan_stitch
EQUIV_CONSTANTS ?= scan_en: 0, scan_mode: 0
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_TAP_CELLS ?= TAPCELL_ASAP7_75t_R
EQUIV_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,$(SYNTH_VT), \
  $(EQUIV_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(EQUIV_KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQUIV_KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The search needs the inner stages of synthesis as hints. The project's script does not write
# them, so synthesis runs again here with its own script and -stages, which leaves the netlist
# as it was.
equiv_synth_env = SYNTH_LEVEL=$(1) SYNTH_TOP=$($(1)_TOP) SYNTH_FILES="$($(1)_FILES)" SYNTH_SDC=$($(1)_SDC) \
  SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS)" SYNTH_LEFS="$($(1)_LEFS)" SYNTH_BOXES="$($(1)_BOXES)" \
  SYNTH_RESETS="$($(1)_RESETS)" SYNTH_VT="$(SYNTH_VT)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
  SYNTH_SLVT_MAX=$(SYNTH_SLVT_MAX) SYNTH_THREADS=$(EQUIV_THREADS)

design_clocks = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("designs/$(1).json"))["clocks"]))')
comma := ,
space := $(subst ,, )
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

.PHONY: equiv-lane
equiv-lane: EQUIV_LEVEL := ilu_lane
equiv-lane: build/ilu_lane/$(EQUIV_STAGE).odb
	@dir=$$(realpath -m build/ci/equiv-$(EQUIV_LEVEL)); rm -rf $$dir; mkdir -p $$dir/in; \
	printf '%s\n' 'read_db build/$(EQUIV_LEVEL)/$(EQUIV_STAGE).odb' \
	  'write_verilog -remove_cells {$(EQUIV_TAP_CELLS)} '$$dir/netlist.v > $$dir/write_netlist.tcl; \
	$(PNR) -exit -no_splash -threads $(EQUIV_THREADS) $$dir/write_netlist.tcl > $$dir/write_netlist.log 2>&1 \
	  || { tail -n 20 $$dir/write_netlist.log; exit 1; }; \
	\
	ports='$(EQUIV_SCAN_OUTPUTS)'; \
	sed -E -e "/^ *($${ports// /|}),\$$/d" -e "/^ *output (\[[0-9]+:[0-9]+\] )?($${ports// /|});\$$/d" \
	  -e "/^ *assign ($${ports// /|})(\[[0-9]+\])? = /d" $$dir/netlist.v > $$dir/in/net.v; \
	if grep -nE "\b($${ports// /|})(\[[0-9]+\])?[,;)]" $$dir/in/net.v | head -n 5 | grep .; then \
	  echo "$(EQUIV_LEVEL): scan outputs left in the netlist copy"; exit 1; fi; \
	\
	$(call equiv_synth_env,$(EQUIV_LEVEL)) SYNTH_OUT=$$dir/synth.v $(SYNTH) -e 'rename synthesize synthesize_once' \
	  "proc synthesize {args} {synthesize_once -stages $$dir/in/stages {*}\$$args}" 'source tools/synth.tcl' \
	  > $$dir/synth.log 2>&1 || { tail -n 20 $$dir/synth.log; exit 1; }; \
	cmp -s $$dir/synth.v build/$(EQUIV_LEVEL)/synth.v \
	  || echo "$(EQUIV_LEVEL): the hints come from a netlist other than the one laid out"; \
	\
	$(SYNTH) ref --top $($(EQUIV_LEVEL)_TOP) $(foreach lib,$($(EQUIV_LEVEL)_MACRO_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) --findings $$dir/ref.findings \
	  -o $$dir/in/ref.v $($(EQUIV_LEVEL)_FILES) > $$dir/ref.log 2>&1 || { tail -n 20 $$dir/ref.log; exit 1; }; \
	\
	sed -e "s|@TOP@|$($(EQUIV_LEVEL)_TOP)|" \
	  -e "s|@LIBS@|$(call quoted_list,$(EQUIV_CELL_LIBS) $($(EQUIV_LEVEL)_MACRO_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(call design_clocks,$(EQUIV_LEVEL)))|" \
	  -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml > $$dir/job.yaml; \
	\
	cd $$dir && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict:' run.log eqcheck.log 2>/dev/null | tail -n 1 | grep . || tail -n 5 run.log; \
	echo "$(EQUIV_LEVEL): $(EQUIV) exit $$status"; exit $$status
