# CLOCK TREE
# The partitions' views carry their own insertion delay, which the tree
# builder balances the top's registers against.
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25         ;# ps
set clock_max_slew 45         ;# ps at SS

# The tree builder moved the ring's clock mux 300 um east, into the middle of
# the ring's registers. Its scan_clk and select inputs, which come from the
# west end, then broke the slew limit.
set held_clock_cells {u_ring_clock_mux.u_clock_ao u_ref_clock_mux.u_clock_ao}

# REPAIR
# Under the router's model with coupling: 12.5 ps of setup margin, about 1% of
# the period, the model's error on plain logic. The top has no arithmetic.
set setup_margin 12.5         ;# ps under the model
set arithmetic_cells {}
set arithmetic_setup_uncertainty 65
# The flat run under the coupling model read the hold of the ring's
# enable loop at u_ring.core_address[5] (SDFHx4, QN back to D through two
# gates) at -1.2 ps at FF, with a library hold time of 21.7 ps where the top's
# own timing of the same layout read 4.8 ps and +15.5 ps of slack (run K10).
# The ring's registers therefore repair hold against 20 ps more uncertainty
# than the SDC's 8 ps.
set hold_margin_cells {u_ring.*}
set hold_margin_uncertainty 28
set hold_margin 5             ;# ps, as the partitions'; under the model a margin held for crosstalk is paid twice
set sram_hold_uncertainty 23  ;# no SRAMs at the top, kept for the common stages

# GLOBAL ROUTE
set route_slew_margin 0       ;# percent
set layer_adjustments {M2 0.30 M3 0.25 M4 0.25 M5 0.25 M6 0.20 M7 0.20}

# FORWARDED CLOCKS
# Tree levels that each forwarded clock's port buffers are moved up, from the
# flat timing of the first full layout: core_clk_south arrived 69.8 ps and
# core_clk_north 50.1 ps after the mean of their stream registers at SS, and
# a level of the top's tree is some 20 to 30 ps there.
set forwarded_clock_taps {core_clk_south 2 core_clk_north 1}

# TEST-MODE CLOCK DELAY
# In shift and capture, scan_clk reached the ring's and the reference
# domain's registers about 125 and 65 ps after the port at FF, and the core's
# about 420 ps after it, through the PLL's bypass and the core tree. Under the
# coupling model the ring's reads of the core registers then missed hold by
# up to 84 ps (run A2), while their functional max_delay left no room for
# hold buffers; the core's paths back into the ring had 255 ps of hold to
# spare. Ten clock buffers ahead of both muxes' scan_clk pins take both
# domains about 150 ps later at FF, in the test modes alone; the ring and the
# reference domain keep their skew to each other.
set test_clock_delay {{u_ring_clock_mux.u_clock_ao/B1 u_ref_clock_mux.u_clock_ao/B1} BUFx4_ASAP7_75t_L 10}
