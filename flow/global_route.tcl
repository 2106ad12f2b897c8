source flow/setup.tcl
source flow/$level/routing.tcl
set ::clock_tree_built 1
load_stage 3_repair
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_dont_use $dont_use_cells
add_sram_hold_margin $sram_hold_uncertainty
add_arithmetic_setup_margin $arithmetic_cells $arithmetic_setup_uncertainty
add_register_hold_margin $hold_margin_cells $hold_margin_uncertainty

# ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build/4_congestion.rpt

estimate_parasitics -global_routing
puts "Before repair"
report_stage

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
puts "After repair"
report_stage

save_stage 4_global_route
