source flow/setup.tcl
source flow/$level/routing.tcl
set ::clock_tree_built 1
load_stage 3_cts
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_layer
add_sram_hold_margin $sram_hold_uncertainty
add_arithmetic_setup_margin $arithmetic_cells $arithmetic_setup_uncertainty
add_register_hold_margin $hold_margin_cells $hold_margin_uncertainty

# LIMITS
estimate_parasitics -placement
repair_design

# SETUP AND HOLD, BOTH MODES AND CORNERS
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage

save_stage 3_repair
