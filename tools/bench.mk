# TESTBENCH
# Verilator builds the sign-off bench, Poppy runs the four-state reset check.
BENCH_DIR ?= build/bench
BENCH_THREADS ?= 2
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELL_MODELS = -v $(BENCH_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    -v $(BENCH_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                    -v $(BENCH_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: cases bench-build bench bench-x

cases:
	python3 model/gen_cases.py

bench-build:
	@mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-SPECIFYIGN --top-module ilu_tb -Mdir $(BENCH_DIR)/obj \
	  -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) -f tb/ilu_tb.f $(BENCH_CELL_MODELS)

# One run per line of tb/ilu_tb.runs, from the project root, as sign-off runs them.
bench: bench-build
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; while read -r args; do \
	  log=$(BENCH_DIR)/logs/$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(BENCH_DIR)/obj/Vilu_tb $$args +period_ns=1.25 > $$log.log 2>&1; \
	  result=$$(grep -v '^- \|^FIGURE \|^ *$$' $$log.log | tail -n 1 | grep -x 'BENCH PASS' || echo 'BENCH FAIL'); \
	  if grep -q 'BENCH FAIL\|%Error' $$log.log; then result='BENCH FAIL'; fi; \
	  [ "$$result" = 'BENCH PASS' ] || status=1; \
	  echo "$$result  $$args"; \
	done < tb/ilu_tb.runs; exit $$status

bench-x:
	poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) -f tb/ilu_reset_x.f $(BENCH_CELL_MODELS) \
	  --top ilu_reset_x_tb --seed 1

# Register ring across short losses of PLL lock, in a bench of the ring, the core and PLL
# registers and their reset synchronizers alone. Poppy runs it.
RING_CUT_DIR = $(BENCH_DIR)/ring_cut
.PHONY: ring-cut-bench
ring-cut-bench:
	@mkdir -p $(RING_CUT_DIR)
	@log=$(RING_CUT_DIR)/ring_cut.log; \
	poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) -f tb/ilu_ring_cut_tb.f \
	  --top ilu_ring_cut_tb --seed 1 > $$log 2>&1; \
	grep -m 10 '^BENCH FAIL at' $$log; \
	grep '^SWEEP \|^BENCH PASS$$\|^BENCH FAIL$$\|^BENCH FAIL (' $$log; \
	if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error\|rror:' $$log; then \
	  echo "BENCH PASS  ring cut ($$log)"; \
	else \
	  echo "BENCH FAIL  ring cut ($$log)"; exit 1; \
	fi

# Read-port figures of the workload: the sign-off bench with the port probe bound into each lane.
PORT_DIR ?= build/ports
.PHONY: port-figures
port-figures:
	@mkdir -p $(PORT_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-SPECIFYIGN --top-module ilu_tb -Mdir $(PORT_DIR)/obj \
	  -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) -f tb/ilu_tb.f tb/ilu_lane_port_probe.sv \
	  $(BENCH_CELL_MODELS) > $(PORT_DIR)/build.log 2>&1 || { tail -n 20 $(PORT_DIR)/build.log; exit 1; }
	$(PORT_DIR)/obj/Vilu_tb +test=workload +period_ns=1.25 > $(PORT_DIR)/workload.log 2>&1
	@grep '^FIGURE' $(PORT_DIR)/workload.log
	python3 scripts/port_figures.py $(PORT_DIR)/workload.log | tee $(PORT_DIR)/port_figures.txt
