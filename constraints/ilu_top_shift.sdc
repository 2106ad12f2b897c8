# SCAN CLOCK
# In shift the PLL bypass and both clock muxes put scan_clk on every register.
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
# Shift mode holds both scan controls at 1, so only the chains are timed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds ref_clk low in shift. It drives only the bypassed PLL, whose sampled inputs then
# need no check.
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

# Scan chains
set_input_delay {*}$scan -max 3000 [get_ports scan_in]
set_input_delay {*}$scan -min 0 [get_ports scan_in]
set_output_delay {*}$scan -max 3000 [get_ports scan_out]
set_output_delay {*}$scan -min 0 [get_ports scan_out]

# Stream and ring ports, which shift mode times against the same clock
set inputs [get_ports {s_axis_tdata s_axis_tkeep s_axis_tvalid s_axis_tlast m_axis_tready ring_in_valid ring_in_data}]
set outputs [get_ports {s_axis_tready m_axis_tdata m_axis_tkeep m_axis_tvalid m_axis_tlast m_axis_tuser
                        ring_out_valid ring_out_data}]
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3000 $outputs
set_output_delay {*}$scan -min 0 $outputs

# RESETS
# rst_n and ring_rst_n are asserted asynchronously and released through a synchronizer in each domain.
# Bound them to one scan_clk period, the clock that every register runs on in shift.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers retime the release, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# The partitions synchronize rst_n themselves. Bound it at their pins like the top's own synchronizers.
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_lane0/rst_n u_lane1/rst_n u_lane2/rst_n u_lane3/rst_n u_dispatch/rst_n}]

# CORE RESET
# core_rst_n is rst_n && (scan_mode || (lock && !control_core_reset)), which is rst_n while scan_mode
# is 1, so the ring's control register cannot reach the core reset in this mode. The top's netlist
# maps the gate so that the case analysis on scan_mode turns off its arc from that register, and no
# exception is needed; make check-core-reset proves the identity on the final netlist. Where a
# netlist keeps that arc, the paths from u_ring.control_core_reset* to u_core_reset_sync.stage*/RESETN
# and through the partitions' rst_n pins are false in this mode for the same reason.

# PLL LOCK
# lock is asynchronous and reaches the ring's synchronizer. It has no arc in the PLL's views, so only
# this bound, one scan_clk period, times it.
set_max_delay 10000 -ignore_clock_latency -from [get_pins u_pll/lock]
