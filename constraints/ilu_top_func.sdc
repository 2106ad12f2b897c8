# CORE CLOCK
# The core clock starts at the PLL output, whose own source latency is 40 to 60 ps.
create_clock -name core_clk -period 1250 [get_pins u_pll/clk_out]
set_clock_latency -source -early 40 [get_clocks core_clk]
set_clock_latency -source -late 60 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Forwarded to the matrix loader and the triangular-solve engine
create_generated_clock -name core_clk_north -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_north]
create_generated_clock -name core_clk_south -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_south]
set_clock_uncertainty -setup 40 [get_clocks {core_clk_north core_clk_south}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk_north core_clk_south}]

# REFERENCE AND RING CLOCKS
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 40 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
# Scan is off in functional mode, so the PLL runs and the clock muxes pass ring_clk and ref_clk.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside test, and the bypass and the clock muxes block it anyway.
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
# Views are written with SDC_NO_DRIVERS set, because an abstract would count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Row input and factor output
set inputs [get_ports {s_axis_tdata s_axis_tkeep s_axis_tvalid s_axis_tlast m_axis_tready}]
set outputs [get_ports {s_axis_tready m_axis_tdata m_axis_tkeep m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core -max 500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 500 $outputs
set_output_delay {*}$core -min 0 $outputs

# Register ring
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data}]

# Scan ports carry nothing while scan_en is 0, and the shift constraints give them their 3 ns.
# Here they are timed against the core clock with 100 ps outside, so that no port is left free
# while the chain ends in the far lanes stay within one core period of the west pins.
set_input_delay {*}$core -max 100 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 100 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# RESETS
# rst_n and ring_rst_n are asserted asynchronously and released through a synchronizer in each domain.
# Bound them to two core periods, which covers the run from the west pins to the far lanes.
set_max_delay 2500 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers retime the release, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# The partitions synchronize rst_n themselves. Bound it at their pins like the top's own synchronizers.
set_max_delay 2500 -ignore_clock_latency -to [get_pins {u_lane0/rst_n u_lane1/rst_n u_lane2/rst_n u_lane3/rst_n u_dispatch/rst_n}]

# PLL LOCK
# lock is asynchronous and reaches the ring through a synchronizer and the core reset synchronizer.
# It has no arc in the PLL's views, so only this bound times it.
set_max_delay 1250 -ignore_clock_latency -from [get_pins u_pll/lock]

# CLOCK DOMAIN CROSSINGS
# Core register requests go from the ring through handshake synchronizers. Bound them to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The request synchronizer retimes them, so there is no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Acknowledge, read data and the core reset state go back to the ring. Bound them to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The acknowledge synchronizer retimes them, so there is no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# PLL register writes go from the ring to the reference domain. Bound them to one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks ref_clk]
# The request synchronizer retimes them, so there is no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks ref_clk]
# Their acknowledge and read data come back to the ring. Bound them to one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks ring_clk]
# The acknowledge synchronizer retimes them, so there is no hold check.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks ring_clk]
