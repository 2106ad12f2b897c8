source flow/setup.tcl
load_stage 1_scan_swap
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# PORT BUFFERS
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# PLACEMENT
if {[file exists flow/$level/pins.tcl]} {
  global_placement -skip_io -density $place_density
  source flow/$level/pins.tcl
}
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 2_global_place
