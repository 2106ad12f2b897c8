# Layout of each level from the floorplan to GDS, and the partitions' views.
# PNR names the place and route tool (tools/tools.mk), which runs the OpenROAD
# Tcl stages in flow/.

LAYOUT_LEVELS := ilu_lane ilu_dispatch ilu_top
# A level that takes the scripted ECO round (7_eco) ends with it.
LAST_STAGE_ilu_lane := 7_eco
LAST_STAGE_ilu_dispatch := 6_final
LAST_STAGE_ilu_top := 7_eco
PARTITIONS := ilu_lane ilu_dispatch
# The layout repeats exactly only at a fixed thread count; the committed
# results were made with 8.
LAYOUT_THREADS ?= 8
PICTURE_RESOLUTION ?= 0.1
# um a pixel of the committed pictures, so that each stays near 1,000 pixels wide
FINAL_PICTURE_RESOLUTION_ilu_lane ?= 0.25
FINAL_PICTURE_RESOLUTION_ilu_dispatch ?= 0.25
FINAL_PICTURE_RESOLUTION_ilu_top ?= 0.6

NETLIST_ilu_lane ?= build/ilu_lane/synth.v
NETLIST_ilu_dispatch ?= build/ilu_dispatch/synth.v
NETLIST_ilu_top ?= build/ilu_top/synth.v
SDC_ilu_lane ?= constraints/ilu_lane_func.sdc
SDC_ilu_dispatch ?= constraints/ilu_dispatch_func.sdc
SDC_ilu_top ?= constraints/ilu_top_func.sdc
SHIFT_SDC_ilu_lane ?= constraints/ilu_lane_shift.sdc
SHIFT_SDC_ilu_dispatch ?= constraints/ilu_dispatch_shift.sdc
SHIFT_SDC_ilu_top ?= constraints/ilu_top_shift.sdc
# Capture is repaired at the top alone. Inside a partition it has the
# functional clock tree and shift's port budgets, so func and shift already
# give its hold checks; at the top, the core, ring and reference trees meet.
CAPTURE_SDC_ilu_top ?= constraints/ilu_top_capture.sdc

PLL_LEF ?= views/core_pll.lef
PLL_LIB ?= views/core_pll_ss.lib
EXTRA_LEFS_ilu_top = $(PLL_LEF) $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef)
EXTRA_LIBS_ilu_top = $(PLL_LIB) $(foreach p,$(PARTITIONS),build/$(p)/$(p)_ss.lib)

# GDS
# The top's GDS takes in the partitions' own. The SRAMs and the PLL have no
# layout and stay empty cells.
GDS_BLOCKS_ilu_top = $(foreach p,$(PARTITIONS),build/$(p)/final.gds)
GDS_EMPTY := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 core_pll

LAYOUT_STAGES := 1_floorplan 1_power_grid 1_scan_swap 2_global_place 2_scan_stitch 2_place \
  3_cts 3_repair 4_global_route 5_route 5_fill 6_final 7_eco
STAGE_SCRIPT_1_floorplan := floorplan
STAGE_SCRIPT_1_power_grid := power_grid
STAGE_SCRIPT_1_scan_swap := scan_swap
STAGE_SCRIPT_2_global_place := global_place
STAGE_SCRIPT_2_scan_stitch := scan_stitch
STAGE_SCRIPT_2_place := detail_place
STAGE_SCRIPT_3_cts := cts
STAGE_SCRIPT_3_repair := repair
STAGE_SCRIPT_4_global_route := global_route
STAGE_SCRIPT_5_route := detail_route
STAGE_SCRIPT_5_fill := fill
STAGE_SCRIPT_6_final := final
STAGE_SCRIPT_7_eco := eco

# Placement times the slow corner alone. From the clock tree on, every stage
# repairs and reports the functional and the shift mode at the slow and the
# fast corner.
LAYOUT_CORNERS ?= ss ff
VIEW_CORNERS := ss tt ff
TREE_STAGES := 3_cts 3_repair 4_global_route 5_route 5_fill 6_final 7_eco
corner_views = $(foreach lib,$(EXTRA_LIBS_$(1)),$(foreach corner,$(LAYOUT_CORNERS),$(subst _ss.lib,_$(corner).lib,$(lib))))

layout_env = LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" EXTRA_LIBS="$(EXTRA_LIBS_$(1))"

# STAGE INPUTS
# Each stage reads the database of the one before it, and every stage reads
# the SDC, flow/setup.tcl and the level's settings as well (from the tree on,
# the shift SDC too).
# The views come first, so that make brings them up to date before the
# top's synthesis, which reads them, takes its input hash.
stage_inputs_1_floorplan = $(EXTRA_LEFS_$(1)) $(EXTRA_LIBS_$(1)) $(NETLIST_$(1)) \
  flow/floorplan.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/pins.tcl)
stage_inputs_1_power_grid = build/$(1)/1_floorplan.odb flow/power_grid.tcl flow/$(1)/power_grid.tcl
stage_inputs_1_scan_swap = build/$(1)/1_power_grid.odb flow/scan_swap.tcl
stage_inputs_2_global_place = build/$(1)/1_scan_swap.odb flow/global_place.tcl $(wildcard flow/$(1)/pins.tcl)
stage_inputs_2_scan_stitch = build/$(1)/2_global_place.odb flow/scan_stitch.tcl flow/$(1)/scan_chains.tcl
stage_inputs_2_place = build/$(1)/2_scan_stitch.odb flow/detail_place.tcl
stage_inputs_3_cts = build/$(1)/2_place.odb flow/cts.tcl flow/$(1)/routing.tcl $(LAYOUT_HOOKS) $(call corner_views,$(1))
stage_inputs_3_repair = build/$(1)/3_cts.odb flow/repair.tcl flow/$(1)/routing.tcl
stage_inputs_4_global_route = build/$(1)/3_repair.odb flow/global_route.tcl flow/$(1)/routing.tcl
stage_inputs_5_route = build/$(1)/4_global_route.odb flow/detail_route.tcl
stage_inputs_5_fill = build/$(1)/5_route.odb flow/fill.tcl
stage_inputs_6_final = build/$(1)/5_fill.odb flow/final.tcl $(LAYOUT_HOOKS)
# The ECO round: a scripted round on the routed database for the levels that
# need one. It writes 7_eco.odb and replaces final.def and final.v.
stage_inputs_7_eco = build/$(1)/6_final.odb flow/eco.tcl flow/$(1)/routing.tcl $(wildcard flow/$(1)/eco.tcl)

# STAGES
# A stage is redone when the content of its inputs or its corners change,
# not their dates. The hash beside each database says what it was made from.
define layout_level
$(foreach stage,$(LAYOUT_STAGES),
build/$(1)/$(stage).sha256: $(call stage_inputs_$(stage),$(1)) $(SDC_$(1)) flow/setup.tcl $(LAYOUT_HOOKS) flow/$(1)/settings.tcl \
    $(if $(filter $(stage),$(TREE_STAGES)),$(SHIFT_SDC_$(1)) $(CAPTURE_SDC_$(1))) FORCE
	@mkdir -p build/$(1)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR) $(if $(filter $(stage),$(TREE_STAGES)),$(LAYOUT_CORNERS))'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(stage).odb: build/$(1)/$(stage).sha256
	$(call layout_env,$(1)) $(if $(filter $(stage),$(TREE_STAGES)),CORNERS="$(LAYOUT_CORNERS)" SHIFT_SDC=$(SHIFT_SDC_$(1)) CAPTURE_SDC=$(CAPTURE_SDC_$(1))) \
	  $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log build/$(1)/$(stage).log flow/$(STAGE_SCRIPT_$(stage)).tcl
)

# The last stage writes final.def and final.v beside its database.
build/$(1)/final.gds: build/$(1)/$(LAST_STAGE_$(1)).odb flow/gds.py $(GDS_BLOCKS_$(1))
	klayout -zz -rd def=build/$(1)/final.def -rd out=$$@ -rd lefs="$(EXTRA_LEFS_$(1))" \
	  -rd blocks="$(GDS_BLOCKS_$(1))" -rd empty="$(GDS_EMPTY)" -r flow/gds.py > build/$(1)/gds.log 2>&1 \
	  || { tail -n 20 build/$(1)/gds.log; exit 1; }

.PHONY: picture-final-$(1) floorplan-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1) final-$(1) gds-$(1)
.PHONY: picture-$(1) check-floorplan-$(1)
floorplan-$(1): build/$(1)/1_power_grid.odb
place-$(1): build/$(1)/2_place.odb
cts-$(1): build/$(1)/3_repair.odb
global-route-$(1): build/$(1)/4_global_route.odb
route-$(1): build/$(1)/5_fill.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/final.gds

picture-$(1): build/$(1)/2_place.png
build/$(1)/2_place.png: build/$(1)/2_place.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=build/$(1)/2_place.def EXTRA_LEFS="$(EXTRA_LEFS_$(1))" \
	  RESOLUTION=$(PICTURE_RESOLUTION) IMAGE=$$@ openroad -exit -no_splash scripts/picture.tcl \
	  > build/$(1)/picture.log 2>&1

# The committed picture of the finished level
picture-final-$(1): build/$(1)/$(LAST_STAGE_$(1)).odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=build/$(1)/final.def EXTRA_LEFS="$(EXTRA_LEFS_$(1))" \
	  RESOLUTION=$(FINAL_PICTURE_RESOLUTION_$(1)) IMAGE=doc/layout_$(1).png openroad -exit -no_splash scripts/picture.tcl \
	  > build/$(1)/picture_final.log 2>&1

check-floorplan-$(1): build/$(1)/2_place.odb
	LEVEL=$(1) DEF=build/$(1)/2_place.def \
	  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" openroad -exit -no_splash scripts/check_floorplan.tcl
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# VIEWS
# The top places on views of the partitions: a LEF abstract and one timing
# view for each corner, each written in a session of its own. They come from
# the routed partition, or from its placement while VIEW_STAGE = 2_place.
VIEW_STAGE ?= $(LAST_STAGE_$(1))
define partition_views
build/$(1)/views.sha256: build/$(1)/$(VIEW_STAGE).odb flow/abstract.tcl $(SDC_$(1)) $(LAYOUT_HOOKS) FORCE
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$(PNR) $(VIEW_STAGE)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/$(1)_$(corner).lib) &: build/$(1)/views.sha256
	$(foreach corner,$(VIEW_CORNERS),$(call layout_env,$(1)) CORNERS=$(corner) VIEW_STAGE=$(VIEW_STAGE) \
	  $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log build/$(1)/views_$(corner).log flow/abstract.tcl && ) true

.PHONY: views-$(1)
views-$(1): build/$(1)/$(1).lef
endef

$(foreach p,$(PARTITIONS),$(eval $(call partition_views,$(p))))

# The top's synthesis reads these views, so they are made before it takes its
# input hash. Without this, a parallel make synthesized the top before the
# partitions were routed, on their RTL ports alone, and then again with the
# views once they existed, which left the top's later stages on the first netlist.
build/ilu_top/synth.sha256: $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef)

# ALL LEVELS
.PHONY: place route gds views pictures check-floorplan
place: $(foreach level,$(LAYOUT_LEVELS),place-$(level))
route: $(foreach level,$(LAYOUT_LEVELS),route-$(level))
gds: $(foreach level,$(LAYOUT_LEVELS),gds-$(level))
views: $(foreach p,$(PARTITIONS),views-$(p))
pictures: $(foreach level,$(LAYOUT_LEVELS),picture-$(level))
check-floorplan: $(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level))

.PRECIOUS: build/%.sha256 build/%.odb

# THE TOP'S VIEWS
# A chip places the top as a block, from its abstract and a timing view at
# each corner. Each corner's session reads the partitions' and the PLL's views
# of that corner.
TOP_VIEW_THREADS ?= 3
TOP_VIEW_STAGE ?= $(LAST_STAGE_ilu_top)
TOP_VIEW_LIBS = $(foreach lib,$(EXTRA_LIBS_ilu_top),$(foreach corner,$(VIEW_CORNERS),$(subst _ss.lib,_$(corner).lib,$(lib))))
TOP_VIEWS := build/ilu_top/ilu_top.lef $(foreach corner,$(VIEW_CORNERS),build/ilu_top/ilu_top_$(corner).lib)

build/ilu_top/top_views.sha256: build/ilu_top/$(TOP_VIEW_STAGE).odb flow/top_views.tcl flow/setup.tcl \
    flow/ilu_top/settings.tcl $(SDC_ilu_top) $(LAYOUT_HOOKS) $(EXTRA_LEFS_ilu_top) $(TOP_VIEW_LIBS) FORCE
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR) $(TOP_VIEW_STAGE)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_VIEWS) &: build/ilu_top/top_views.sha256
	$(foreach corner,$(VIEW_CORNERS),$(call layout_env,ilu_top) THREADS=$(TOP_VIEW_THREADS) CORNERS=$(corner) \
	  VIEW_STAGE=$(TOP_VIEW_STAGE) $(PNR) -exit -no_splash -threads $(TOP_VIEW_THREADS) \
	  -log build/ilu_top/views_$(corner).log flow/top_views.tcl > /dev/null && ) true

.PHONY: views-ilu_top
views-ilu_top: $(TOP_VIEWS)
