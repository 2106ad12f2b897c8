rtl/ilu_pkg.sv
rtl/dispatch/ilu_dispatch.sv
rtl/dispatch/ilu_dispatch_input.sv
rtl/dispatch/ilu_dispatch_map.sv
rtl/dispatch/ilu_dispatch_output.sv
rtl/dispatch/ilu_dispatch_queue.sv
rtl/dispatch/ilu_dispatch_recip.sv
rtl/dispatch/ilu_dispatch_sender.sv
rtl/lane/ilu_fp_mul.sv
rtl/lane/ilu_fp_sub.sv
rtl/lane/ilu_lane.sv
rtl/lane/ilu_lane_bank.sv
rtl/lane/ilu_lane_finish.sv
rtl/lane/ilu_lane_merge.sv
rtl/lane/ilu_lane_mulsub.sv
rtl/lane/ilu_lane_pivot_fifo.sv
rtl/lane/ilu_lane_rows.sv
rtl/lane/ilu_lane_sched.sv
rtl/lib/ilu_clock_gate.sv
rtl/lib/ilu_clock_mux.sv
rtl/lib/ilu_handshake_sink.sv
rtl/lib/ilu_handshake_source.sv
rtl/lib/ilu_regfile_128x64.sv
rtl/lib/ilu_reset_sync.sv
rtl/lib/ilu_sram_256x128.sv
rtl/lib/ilu_sram_256x64.sv
rtl/lib/ilu_sync.sv
rtl/top/ilu_core_regs.sv
rtl/top/ilu_hub.sv
rtl/top/ilu_pll_regs.sv
rtl/top/ilu_ring.sv
rtl/top/ilu_top.sv
tb/models/core_pll_model.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/ilu_tb.sv
