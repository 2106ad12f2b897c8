rtl/lib/ilu_sync.sv
rtl/lib/ilu_reset_sync.sv
rtl/lib/ilu_handshake_source.sv
rtl/lib/ilu_handshake_sink.sv
rtl/top/ilu_ring.sv
rtl/top/ilu_core_regs.sv
rtl/top/ilu_pll_regs.sv
tb/ilu_ring_cut_tb.sv
