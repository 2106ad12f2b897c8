# CLOCK TREE
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25         ;# ps, within the sign-off bound on port registers
set clock_max_slew 45         ;# ps at SS, so that typical stays under 60
set held_clock_cells {}

# REPAIR
# Under the router's model with coupling: 12.5 ps of setup margin, about 1% of
# the period, the model's error on plain logic; on the arithmetic, whose error
# is about 3%, 37.5 ps (the SDC's 40 ps of setup uncertainty and 25 more at its
# registers' clock pins). Hold: the model times the early edges that
# neighbours hasten, so the margin held for crosstalk before goes.
set setup_margin 12.5         ;# ps under the model
set hold_margin 5             ;# ps
set arithmetic_cells {u_recip.*}
set arithmetic_setup_uncertainty 65
set hold_margin_cells {}
# The flat run under the coupling model read the stream inputs' hold at FF
# below zero at dispatch's registers (s_axis_tvalid to u_input.write_slot_q
# -7.2 ps, m_axis_tready to u_output.stat_out_beat -5.7 ps), where dispatch's
# own timing of the same layout read +18.6 ps on the first: the top's port
# buffer reaches dispatch's pin about 24 ps before the reference register's
# clock that dispatch's budget counts from (run K12 of the release 1.3
# record). The paths from these ports therefore repair hold against inputs
# that arrive 30 ps before the budget's 0 ps.
set hold_margin_ports {s_axis_* m_axis_tready}
set hold_margin_port_early 30
set hold_margin_uncertainty 8
set sram_hold_uncertainty 23  ;# ps at the SRAM clock pins, 15 over the SDC's 8

# GLOBAL ROUTE
set route_slew_margin 0       ;# percent
set layer_adjustments {M2 0.30 M3 0.25 M4 0.25 M5 0.25}
