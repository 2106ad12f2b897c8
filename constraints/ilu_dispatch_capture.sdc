# CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they get 10% on each side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# TEST MODE
# Capture holds scan_mode at 1 and scan_en at 0: the functional paths are timed on scan_clk, and the
# reset synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Views are written with SDC_NO_DRIVERS set, because an abstract would count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan ports carry nothing while scan_en is 0. They are timed like the others so that no port is left free.
set_input_delay {*}$scan -max 3500 [get_ports scan_in]
set_input_delay {*}$scan -min 0 [get_ports scan_in]
set_output_delay {*}$scan -max 3500 [get_ports scan_out]
set_output_delay {*}$scan -min 0 [get_ports scan_out]

# Functional ports, timed against scan_clk with the budgets of shift mode
set inputs [get_ports {s_axis_tdata s_axis_tkeep s_axis_tvalid s_axis_tlast m_axis_tready row?_done chk?_req_* diag_*
                       bcast_valid bcast_data bcast_keep bcast_first bcast_last cfg_in_block}]
set outputs [get_ports {s_axis_tready m_axis_tdata m_axis_tkeep m_axis_tvalid m_axis_tlast m_axis_tuser
                        row?_valid row?_data row?_index row?_block row?_first row?_trailer row?_hint row?_clear
                        chk?_rsp_* recip_* bcast_crd stat_*}]
set_input_delay {*}$scan -max 3500 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3500 $outputs
set_output_delay {*}$scan -min 0 $outputs

# RESET
# rst_n is asserted asynchronously. In capture the bypassed synchronizer passes it to the registers'
# reset logic, so bound it to one scan_clk period, as the top's capture constraints do.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# The tester changes the reset only while scan_clk is stopped, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
