source flow/setup.tcl
source flow/$level/routing.tcl
set ::clock_tree_built 1
load_stage 4_global_route
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
save_stage 5_route
