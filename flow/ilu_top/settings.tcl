set design_top ilu_top

# FLOORPLAN
set utilization 0.52
set core_margin 1.08
set strip 5.13                ;# port buffer strips along the north and south edges, 19 rows
set channel 10.8              ;# plain channel between two lanes
set hub_width 12.96          ;# 30 steps, release 1.1's hub area at the partitions' height
set pll_halo 8.0
set pll_pin_window {3.4 25.45} ;# um above the PLL's origin, its signal pins' span on the east edge
set pll_pin_layer M4
set west_end 46.224           ;# PLL and halo, with the ring entry, clock muxes and reset synchronizers north and south
set east_logic 5.4            ;# ring exit
set west_logic_depth 10.8     ;# west-end logic region north and south of the PLL halo
set hub_logic_share 0.5       ;# part of each hub column, on the lane side, held for the hub
set macro_halo 1.08
set tap_distance 25

# REGIONS
# Registers and cells taken by name. Unnamed logic follows the registers
# that its fan-out reaches (flow/ilu_top/floorplan.tcl).
set west_logic_cells {u_*_reset_sync.* u_ring.in_valid_q* u_ring.in_data_q* u_pll_regs.* u_*_clock_mux.*}
set hub_logic_cells {u_hub.*}

# POWER GRID
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.52
set upper_strap_width 2.0     ;# the kit's largest M8 and M9 width
set upper_strap_spacing 1.0
set upper_strap_pitch 6.0     ;# two straps of each net under every 16 um bump pad
set upper_strap_offset 4.0    ;# puts the stacks in the port strips 0.9 um or more from the partitions' edges
set pll_stack_offsets {1.3 2.0}  ;# PLL supply via stacks, centres east of its edge
set pll_wide_spacing 1.0      ;# M8 and M9 from the PLL's edge (M8.S.8, M9 alike)
set pll_landing_width 2.0     ;# M9 landing of each PLL bump, the kit's largest M9 width

# PLACEMENT
set min_layer M2
set max_layer M7
set place_density 0.60
set max_fanout 24

# SCAN
set scan_chain_count 2
set scan_first_chain 14
set sync_first_stage {*stage1*}
set core_root {u_pll/*}       ;# the core tree starts at the PLL output

# TARGETS
# Held by scripts/check_floorplan.tcl. Pin rules are read in order and the
# first that matches a port gives its edge.
set pin_sides {
  {s_axis_* top} {core_clk_north top}
  {m_axis_* bottom} {core_clk_south bottom}
  {ring_out_* right}
  {* left}
}
set pin_edge_channel 5.0
