rtl/ilu_pkg.sv
rtl/lib/ilu_reset_sync.sv
rtl/lib/ilu_sram_256x128.sv
rtl/lib/ilu_sram_256x64.sv
rtl/lib/ilu_regfile_128x64.sv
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
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/ilu_lane_tb.sv
