# CLOCK
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file views are typical only, so they get 10% on each side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# TEST MODE
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Views are written with SDC_NO_DRIVERS set, because an abstract would count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Row load, pivot check and reciprocal (dispatch)
set inputs [get_ports {row_valid row_data row_index row_block row_first row_trailer row_hint row_clear chk_rsp_* recip_*}]
set outputs [get_ports {row_done chk_req_* diag_*}]
set_input_delay {*}$core -max 900 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 900 $outputs
set_output_delay {*}$core -min 0 $outputs

# Fetch, bank, finished row and broadcast (hub)
set inputs [get_ports {fetch_rsp_* bank_req_* bank_crd fin_gnt fin_crd bcast_*}]
set outputs [get_ports {fetch_req_* fetch_crd bank_rsp_* fin_req fin_valid fin_data fin_keep fin_first fin_last}]
set_input_delay {*}$core -max 900 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 900 $outputs
set_output_delay {*}$core -min 0 $outputs

# Configuration and status (top)
set_input_delay {*}$core -max 900 [get_ports cfg_lane_id]
set_input_delay {*}$core -min 0 [get_ports cfg_lane_id]
set_output_delay {*}$core -max 900 [get_ports stat_*]
set_output_delay {*}$core -min 0 [get_ports stat_*]

# Scan ports carry nothing while scan_en is 0. They are timed like the others so that no port is left free.
set_input_delay {*}$core -max 900 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 900 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# RESET
# rst_n is asserted asynchronously and reaches only the local reset synchronizer. Bound it to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer retimes its release, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
