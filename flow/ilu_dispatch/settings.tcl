set design_top ilu_dispatch

# FLOORPLAN
set utilization 0.52
set core_height 137.16        ;# 508 rows, the partition die is 138.24 high
set die_width 62.208          ;# 144 steps of 0.432 um, 8,599.6 um2 under the 8,650 um2 ceiling
set core_margin 0.54
# The die stands at its area ceiling, so the core takes all but two sites of
# its width: 0.432 um more on each side keeps the sites and the M5 straps on
# their steps, and gives the placement's repairs room within the band of the
# starting utilization (55.3% at first placement with 0.54 um, in the release
# run W40 to W42).
set core_margin_x 0.108
set die_step 0.432            ;# common multiple of the site and M5 pitches
set macro_halo 1.08
set tap_distance 25
set queue_offset 10.26        ;# room for the input registers above the queue SRAMs

# POWER GRID
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.52
set sram_strap_clearance 1.0  ;# um from an SRAM pin edge to the nearest M5 strap

# PLACEMENT
set min_layer M2
set max_layer M5
set place_density 0.60
set max_fanout 24

# SCAN
set scan_chain_count 2
set scan_first_chain 0
set sync_first_stage {*stage1*}

# TARGETS
# Held by scripts/check_floorplan.tcl. Pin rules are read in order and the
# first that matches a port gives its edge.
set utilization_tolerance 0.03
set pin_sides {
  {s_axis_* top} {m_axis_* bottom}
  {row[23]_* right} {chk[23]_* right}
  {{diag_valid\[[23]\]} right} {{recip_valid\[[23]\]} right}
  {{diag_row\[[23]?\]} right}
  {{diag_value\[6[4-9]\]} right} {{diag_value\[[7-9]?\]} right} {{diag_value\[1??\]} right}
  {* left}
}
set pin_edge_channel 5.0
set supply_pin_layer M5
