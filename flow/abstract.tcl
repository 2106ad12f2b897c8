source flow/setup.tcl

# The timing view is written without the driving cells of the inputs, which
# the top's own drivers replace.
set ::env(SDC_NO_DRIVERS) 1
load_stage 2_place

# LEF
# Signal pins stay on the edges, and the supply pins are the M5 straps.
write_abstract_lef -bloat_occupied_layers $build/$level.lef

# TIMING VIEW AT THE SLOW CORNER, FROM PLACEMENT ESTIMATES
estimate_parasitics -placement
write_timing_model -library_name ${level}_ss $build/${level}_ss.lib
