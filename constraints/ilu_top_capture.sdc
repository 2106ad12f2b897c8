# SCAN CLOCK
# In capture the PLL bypass and both clock muxes put scan_clk on the core, ring and reference
# trees, as in shift, so the paths between them are timed on one clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Forwarded clocks, which carry scan_clk through the bypass
create_generated_clock -name core_clk_north -source [get_ports scan_clk] -divide_by 1 [get_ports core_clk_north]
create_generated_clock -name core_clk_south -source [get_ports scan_clk] -divide_by 1 [get_ports core_clk_south]
set_clock_uncertainty -setup 40 [get_clocks {core_clk_north core_clk_south}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk_north core_clk_south}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
# Capture holds scan_mode at 1 and scan_en at 0, so the functional paths are timed on scan_clk
# with every reset synchronizer bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds ref_clk low in test mode. It drives only the bypassed PLL, whose sampled inputs
# then need no check.
set_case_analysis 0 [get_ports ref_clk]

# DRIVERS AND LOADS
# Views are written with SDC_NO_DRIVERS set, because an abstract would count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Stream and ring ports, timed against scan_clk like the chains in shift
set inputs [get_ports {s_axis_tdata s_axis_tkeep s_axis_tvalid s_axis_tlast m_axis_tready ring_in_valid ring_in_data}]
set outputs [get_ports {s_axis_tready m_axis_tdata m_axis_tkeep m_axis_tvalid m_axis_tlast m_axis_tuser
                        ring_out_valid ring_out_data}]
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3000 $outputs
set_output_delay {*}$scan -min 0 $outputs

# Scan ports carry nothing while scan_en is 0. They are timed like the others so that no port is left free.
set_input_delay {*}$scan -max 3000 [get_ports scan_in]
set_input_delay {*}$scan -min 0 [get_ports scan_in]
set_output_delay {*}$scan -max 3000 [get_ports scan_out]
set_output_delay {*}$scan -min 0 [get_ports scan_out]

# RESETS
# rst_n and ring_rst_n are asserted asynchronously. In capture the bypass takes them past every
# synchronizer, the partitions' too, to the registers' reset logic. Bound them to one scan_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The tester changes the resets only while scan_clk is stopped, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CORE RESET
# core_rst_n is rst_n && (scan_mode || (lock && !control_core_reset)), which is rst_n while scan_mode
# is 1, so the ring's control register cannot reach the core reset in this mode. The top's netlist
# maps the gate so that the case analysis on scan_mode turns off its arc from that register, and no
# exception is needed; make check-core-reset proves the identity on the final netlist. Where a
# netlist keeps that arc, the paths from u_ring.control_core_reset* to u_core_reset_sync.stage*/RESETN
# and through the partitions' rst_n pins are false in this mode for the same reason.

# PLL LOCK
# lock is asynchronous and reaches the ring's synchronizers, while the bypass keeps it off the core
# reset. It has no arc in the PLL's views, so only this bound, one scan_clk period, times it.
set_max_delay 10000 -ignore_clock_latency -from [get_pins u_pll/lock]
