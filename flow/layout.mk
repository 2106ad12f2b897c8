# Layout through detailed placement, for each level. PNR names the place and
# route tool (tools/tools.mk), which runs the OpenROAD Tcl stages in flow/.

LAYOUT_LEVELS := ilu_lane ilu_dispatch ilu_top
PARTITIONS := ilu_lane ilu_dispatch
LAYOUT_THREADS ?= 4
PICTURE_RESOLUTION ?= 0.1

NETLIST_ilu_lane ?= build/ilu_lane/synth.v
NETLIST_ilu_dispatch ?= build/ilu_dispatch/synth.v
NETLIST_ilu_top ?= build/ilu_top/synth.v
SDC_ilu_lane ?= constraints/ilu_lane_func.sdc
SDC_ilu_dispatch ?= constraints/ilu_dispatch_func.sdc
SDC_ilu_top ?= constraints/ilu_top_func.sdc

PLL_LEF ?= views/core_pll.lef
PLL_LIB ?= views/core_pll_ss.lib
EXTRA_LEFS_ilu_top = $(PLL_LEF) $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef)
EXTRA_LIBS_ilu_top = $(PLL_LIB) $(foreach p,$(PARTITIONS),build/$(p)/$(p)_ss.lib)

LAYOUT_STAGES := 1_floorplan 1_power_grid 1_scan_swap 2_global_place 2_scan_stitch 2_place
STAGE_SCRIPT_1_floorplan := floorplan
STAGE_SCRIPT_1_power_grid := power_grid
STAGE_SCRIPT_1_scan_swap := scan_swap
STAGE_SCRIPT_2_global_place := global_place
STAGE_SCRIPT_2_scan_stitch := scan_stitch
STAGE_SCRIPT_2_place := detail_place

layout_env = LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(LAYOUT_THREADS) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" EXTRA_LIBS="$(EXTRA_LIBS_$(1))"

# STAGES
define layout_level
build/$(1)/1_floorplan.odb: $(NETLIST_$(1)) $(SDC_$(1)) $(EXTRA_LEFS_$(1)) $(EXTRA_LIBS_$(1)) \
    flow/setup.tcl flow/floorplan.tcl flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl
build/$(1)/1_power_grid.odb: build/$(1)/1_floorplan.odb flow/power_grid.tcl flow/$(1)/power_grid.tcl
build/$(1)/1_scan_swap.odb: build/$(1)/1_power_grid.odb flow/scan_swap.tcl
build/$(1)/2_global_place.odb: build/$(1)/1_scan_swap.odb flow/global_place.tcl
build/$(1)/2_scan_stitch.odb: build/$(1)/2_global_place.odb flow/scan_stitch.tcl flow/$(1)/scan_chains.tcl
build/$(1)/2_place.odb: build/$(1)/2_scan_stitch.odb flow/detail_place.tcl

$(foreach stage,$(LAYOUT_STAGES),
build/$(1)/$(stage).odb:
	@mkdir -p build/$(1)
	$(call layout_env,$(1)) $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log build/$(1)/$(stage).log flow/$(STAGE_SCRIPT_$(stage)).tcl
)

.PHONY: floorplan-$(1) place-$(1) picture-$(1) check-floorplan-$(1)
floorplan-$(1): build/$(1)/1_power_grid.odb
place-$(1): build/$(1)/2_place.odb

picture-$(1): build/$(1)/2_place.png
build/$(1)/2_place.png: build/$(1)/2_place.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=build/$(1)/2_place.def EXTRA_LEFS="$(EXTRA_LEFS_$(1))" \
	  RESOLUTION=$(PICTURE_RESOLUTION) IMAGE=$$@ openroad -exit -no_splash scripts/picture.tcl \
	  > build/$(1)/picture.log 2>&1

check-floorplan-$(1): build/$(1)/2_place.odb
	LEVEL=$(1) DEF=build/$(1)/2_place.def \
	  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" openroad -exit -no_splash scripts/check_floorplan.tcl
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# ABSTRACTS
# The top places on abstracts of the placed partitions until they are routed.
define partition_abstract
build/$(1)/$(1).lef build/$(1)/$(1)_ss.lib &: build/$(1)/2_place.odb flow/abstract.tcl
	$(call layout_env,$(1)) $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log build/$(1)/abstract.log flow/abstract.tcl
endef

$(foreach p,$(PARTITIONS),$(eval $(call partition_abstract,$(p))))

# ALL LEVELS
.PHONY: place pictures check-floorplan
place: $(foreach level,$(LAYOUT_LEVELS),place-$(level))
pictures: $(foreach level,$(LAYOUT_LEVELS),picture-$(level))
check-floorplan: $(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level))
