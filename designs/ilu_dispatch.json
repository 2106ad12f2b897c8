{
  "top": "ilu_dispatch",
  "files": [
    "rtl/ilu_pkg.sv",
    "rtl/lib/ilu_reset_sync.sv",
    "rtl/lib/ilu_sram_256x64.sv",
    "rtl/dispatch/ilu_dispatch.sv",
    "rtl/dispatch/ilu_dispatch_input.sv",
    "rtl/dispatch/ilu_dispatch_map.sv",
    "rtl/dispatch/ilu_dispatch_output.sv",
    "rtl/dispatch/ilu_dispatch_queue.sv",
    "rtl/dispatch/ilu_dispatch_recip.sv",
    "rtl/dispatch/ilu_dispatch_sender.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ilu_tb",
    "files": [
      "rtl/lib/ilu_clock_gate.sv",
      "rtl/lib/ilu_clock_mux.sv",
      "rtl/lib/ilu_handshake_sink.sv",
      "rtl/lib/ilu_handshake_source.sv",
      "rtl/lib/ilu_regfile_128x64.sv",
      "rtl/lib/ilu_sram_256x128.sv",
      "rtl/lib/ilu_sync.sv",
      "rtl/lane/ilu_fp_mul.sv",
      "rtl/lane/ilu_fp_sub.sv",
      "rtl/lane/ilu_lane.sv",
      "rtl/lane/ilu_lane_bank.sv",
      "rtl/lane/ilu_lane_finish.sv",
      "rtl/lane/ilu_lane_merge.sv",
      "rtl/lane/ilu_lane_mulsub.sv",
      "rtl/lane/ilu_lane_pivot_fifo.sv",
      "rtl/lane/ilu_lane_rows.sv",
      "rtl/lane/ilu_lane_sched.sv",
      "rtl/top/ilu_core_regs.sv",
      "rtl/top/ilu_hub.sv",
      "rtl/top/ilu_pll_regs.sv",
      "rtl/top/ilu_ring.sv",
      "rtl/top/ilu_top.sv",
      "tb/ilu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_dispatch",
    "plusargs": [
      "+test=workload",
      "+test=fetch_latency",
      "+test=random +seed=1",
      "+test=random +seed=2 +gaps=20 +stall=30 +ring_gaps=20",
      "+test=random +seed=3 +stall=50",
      "+test=errors +stall=10",
      "+test=range",
      "+test=back_to_back +stall=25",
      "+test=pivot_stress",
      "+test=reset_core +stall=20 +gaps=10",
      "+test=reset_all +stall=20",
      "+test=reset_ring +stall=20 +gaps=10"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ilu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/ilu_dispatch_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
