# CONTINUOUS INTEGRATION
# Every step runs, in this order, with its output in build/ci/logs. The target fails at the end
# if any step failed, so that one failure does not hide the next.
CI_DIR := build/ci
CI_THREADS := 4
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage

# Three tracks run side by side and each runs its steps in order: the top's bench with its
# mutant draw over all modules, the partitions' benches and draws, and the implementation.
# Their threads add up to 12 of the machine's 15 cores.
CI_TRACK_1 := reset-x ring-cut lane-bench signoff-ilu_top
CI_TRACK_2 := signoff-ilu_lane signoff-ilu_dispatch metal-rules-cases
CI_TRACK_3 := synth-lane layout-lane check-stage-lane check-floorplan-lane equiv-lane \
  synth-dispatch views synth-top early-ilu_lane early-ilu_dispatch early-ilu_top
CI_ALL_STEPS := $(CI_TRACK_1) $(CI_TRACK_2) $(CI_TRACK_3)
CI_SIGNOFF_THREADS_ilu_top := 5
CI_SIGNOFF_THREADS_ilu_lane := 3
CI_SIGNOFF_THREADS_ilu_dispatch := 3

include tools/equiv.mk

include tools/bench.mk

# One track: each step's line goes to the track's result file.
define ci_track
for step in $(1); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/logs/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
  printf '%s %-22s %5d s  %s\n' $$result $$step $$(($$(date +%s) - start)) $(CI_DIR)/logs/$$step.log | tee -a $(CI_DIR)/results.txt; \
done
endef

.PHONY: ci $(addprefix ci-,$(CI_ALL_STEPS))
ci:
	@mkdir -p "$$(realpath -m $(CI_DIR))/logs"
	@rm -f $(CI_DIR)/results.txt
	@begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  case " $(CI_ALL_STEPS) " in *" $$step "*) ;; *) echo "FAIL $$step: no such step" | tee -a $(CI_DIR)/results.txt ;; esac; \
	done; \
	( $(call ci_track,$(filter $(CI_TRACK_1),$(CI_STEPS))) ) & \
	( $(call ci_track,$(filter $(CI_TRACK_2),$(CI_STEPS))) ) & \
	( $(call ci_track,$(filter $(CI_TRACK_3),$(CI_STEPS))) ) & \
	wait; \
	passed=$$(grep -c '^PASS' $(CI_DIR)/results.txt || true); \
	failed=$$(grep -c '^FAIL' $(CI_DIR)/results.txt || true); \
	echo "total $$(($$(date +%s) - begin)) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

CI_STEPS := $(CI_ALL_STEPS)

# SIMULATION AND BENCH
ci-reset-x:
	$(MAKE) bench-x BENCH_THREADS=$(CI_THREADS)

ci-ring-cut:
	$(MAKE) ring-cut-bench BENCH_THREADS=$(CI_THREADS)

ci-lane-bench:
	$(MAKE) lane-bench lane-bench-forwards THREADS=$(CI_THREADS)

$(addprefix ci-signoff-,$(LEVELS)): ci-signoff-%:
	signoff run signoff/$*.toml -j $(CI_SIGNOFF_THREADS_$*) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/so-$*

# METAL RULES CHECK ON ITS CASES
ci-metal-rules-cases:
	$(MAKE) check-metal-rules-cases

# LANE IMPLEMENTATION
ci-synth-lane:
	$(MAKE) synth-lane THREADS=$(CI_THREADS)

ci-layout-lane:
	$(MAKE) build/ilu_lane/2_scan_stitch.odb LAYOUT_THREADS=$(CI_THREADS)

ci-check-stage-lane:
	$(MAKE) check-stage-ilu_lane LAYOUT_THREADS=$(CI_THREADS)

ci-check-floorplan-lane:
	$(MAKE) check-floorplan-ilu_lane LAYOUT_THREADS=$(CI_THREADS)

ci-equiv-lane:
	$(MAKE) equiv-lane EQUIV_THREADS=$(CI_THREADS)

# STAGE CHECKS
# After global placement, before the chains are stitched.
.PHONY: check-stage-ilu_lane check-stage-ilu_dispatch
check-stage-ilu_lane check-stage-ilu_dispatch: check-stage-%: build/%/2_global_place.odb
	@mkdir -p "$$(realpath -m $(CI_DIR))"
	$(call layout_env,$*) STAGE=2_global_place CHECK_DIR=$(CI_DIR) \
	  $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(CI_DIR)/check_stage_$*.log flow/check_stage.tcl

# VIEWS FOR THE TOP
# The top is synthesized and timed against abstracts of the placed partitions.
ci-synth-dispatch:
	$(MAKE) synth-dispatch THREADS=$(CI_THREADS)

# CI takes the partitions' views from their placement, which is enough for the top's early check.
ci-views:
	$(MAKE) build/ilu_lane/ilu_lane.lef build/ilu_dispatch/ilu_dispatch.lef LAYOUT_THREADS=$(CI_THREADS) VIEW_STAGE=2_place

ci-synth-top:
	$(MAKE) synth-top THREADS=$(CI_THREADS) LAYOUT_THREADS=$(CI_THREADS) VIEW_STAGE=2_place

# EARLY SIGN-OFF
# The partitions on their placed layouts, the top on its netlist.
ci-early-ilu_lane ci-early-ilu_dispatch: ci-early-%:
	signoff run signoff/$*.toml -j $(CI_THREADS) --early build/$*/2_place.def --out $(CI_DIR)/early-$*

ci-early-ilu_top:
	signoff run signoff/ilu_top.toml -j $(CI_THREADS) $(EARLY_TOP_VIEWS) --early build/ilu_top/synth.v \
	  --out $(CI_DIR)/early-ilu_top
