source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_route

# Every row is filled, the taps stay as they are.
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 5_fill
