# CLOCK TREE
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25         ;# ps, within the sign-off bound on port registers
set clock_max_slew 45         ;# ps at SS, so that typical stays under 60
set held_clock_cells {}

# REPAIR
set setup_margin 15           ;# ps, for the loss from estimates to extraction
set hold_margin 10
set sram_hold_uncertainty 23  ;# ps at the SRAM clock pins, 15 over the SDC's 8

# GLOBAL ROUTE
set route_slew_margin 0       ;# percent
set layer_adjustments {M2 0.30 M3 0.25 M4 0.25 M5 0.25}
