source flow/setup.tcl

# The timing view is written without the driving cells of the inputs, which
# the top's own drivers replace. Each corner's view comes from a session with
# that corner alone, because with several loaded every view takes the slow
# corner's clock to output.
set ::env(SDC_NO_DRIVERS) 1
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
if {$stage ne "2_place"} {
  set ::clock_tree_built 1
}
load_stage $stage
set corner [lindex $corners 0]

# LEF
# Signal pins stay on the edges, and the supply pins are the M5 straps.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

# TIMING VIEW
if {$stage eq "2_place"} {
  estimate_parasitics -placement
} else {
  extract_for_timing $platform/rcx_patterns.rules $corners
}
report_clock_latency
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
