set design_top ilu_lane

# FLOORPLAN
set utilization 0.52
set core_height 137.16        ;# 508 rows, the partition die is 138.24 high
set die_width 102.384         ;# 237 steps of 0.432 um, 52% starting utilization
set core_margin 0.54
set die_step 0.432            ;# common multiple of the site and M5 pitches
set macro_halo 1.08
set tap_distance 25
set pin_channel 12.096        ;# between the two macro columns, so that the rows east of the second column reach its VDD strap
set regfile_west_phase 0.092  ;# um, origin of the west-facing register file modulo 0.144 um
set regfile_east_phase 0.108  ;# um, the same for the east-facing one
set corridor_density 5.0      ;# percent, above and below the second column, where the channel's signals leave
set corridor_overhang 5.4     ;# corridors reach past the second column

# POWER GRID
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.52

# PLACEMENT
set min_layer M2
set max_layer M5
set place_density 0.60
set max_fanout 24

# SCAN
set scan_chain_count 3
set scan_first_chain 0
set sync_first_stage {*stage1*}

# TARGETS
# Held by scripts/check_floorplan.tcl. Pin rules are read in order and the
# first that matches a port gives its edge.
set utilization_tolerance 0.03
set pin_sides {{* right}}
set port_edge right
set port_edge_clearance 20.0  ;# no macro nearer the port edge
set pin_edge_channel 5.0      ;# free room in front of every SRAM pin edge
set supply_pin_layer M5
