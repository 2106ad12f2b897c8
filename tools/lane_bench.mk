# LANE TESTBENCH
# Every case of the lane testbench at each merge width, run from the project root.
CHECKS_DIR ?= build/checks
THREADS ?= 4
LANE_BENCH_DIR = $(CHECKS_DIR)/lane_bench
LANE_BENCH_WIDTHS ?= 1 2
LANE_BENCH_SEED := 1
LANE_BENCH_SIM = poppy sim --timescale 1ns/1ps --threads $(THREADS) --seed $(LANE_BENCH_SEED) \
  --top ilu_lane_tb -f tb/ilu_lane_tb.f -G MERGE_WIDTH={width}

.PHONY: lane-bench lane-bench-forwards

lane-bench:
	@mkdir -p $(LANE_BENCH_DIR)
	@status=0; for width in $(LANE_BENCH_WIDTHS); do \
	  log=$(LANE_BENCH_DIR)/merge_width_$$width.log; \
	  $(subst {width},$$width,$(LANE_BENCH_SIM)) > $$log 2>&1; \
	  grep '^LANE BENCH CASE\|^LANE BENCH FAIL ' $$log; \
	  if [ "$$(tail -n 1 $$log)" = 'LANE BENCH PASS' ]; then \
	    echo "LANE BENCH PASS  MERGE_WIDTH $$width"; \
	  else \
	    echo "LANE BENCH FAIL  MERGE_WIDTH $$width ($$log)"; status=1; \
	  fi; \
	done; exit $$status

# Each tagged forward is removed in a copy of rtl/, and the cases that the
# script's table names must then fail.
lane-bench-forwards:
	python3 scripts/lane_forwards.py --sim '$(LANE_BENCH_SIM)' --widths '$(LANE_BENCH_WIDTHS)' \
	  --out $(CHECKS_DIR)/lane_bench_forwards
