# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
LAYOUT_HOOKS := tools/layout_hooks.tcl
THREADS ?= 4

# SYNTHESIS
# Settings that enter each level's input hash beside its files.
SYNTH_VT ?= LVT RVT SLVT
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SLVT_MAX ?= 0.25
SYNTH_SETTINGS = $(SYNTH) $(SYNTH_VT) $(SYNTH_LEAK_PRICE) $(SYNTH_SLVT_MAX) $($*_TOP) $($*_BOXES) $($*_RESETS)
SYNTH_SCRIPT := tools/synth.tcl tools/tools.mk

build/%/synth.v: build/%/synth.sha256
	SYNTH_LEVEL=$* SYNTH_TOP=$($*_TOP) SYNTH_FILES="$($*_FILES)" SYNTH_SDC=$($*_SDC) \
	SYNTH_MACRO_LIBS="$($*_MACRO_LIBS)" SYNTH_LEFS="$($*_LEFS)" SYNTH_BOXES="$($*_BOXES)" SYNTH_RESETS="$($*_RESETS)" \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_SLVT_MAX=$(SYNTH_SLVT_MAX) \
	SYNTH_THREADS=$(THREADS) SYNTH_OUT=$@ \
	$(SYNTH) tools/synth.tcl > build/$*/synth.log 2>&1 || { tail -n 30 build/$*/synth.log; exit 1; }
	@grep -o 'COUNTS.*' build/$*/synth.log
