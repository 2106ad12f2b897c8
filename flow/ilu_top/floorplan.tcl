# PARTITIONS
set block [ord::get_db_block]
set lanes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  lappend lanes [$block findInst $name]
}
set dispatch [$block findInst u_dispatch]
set pll [lindex [insts_of core_pll] 0]
set lane_width [um [[[lindex $lanes 0] getMaster] getWidth]]
set partition_height [um [[[lindex $lanes 0] getMaster] getHeight]]
set dispatch_width [um [[$dispatch getMaster] getWidth]]
set pll_width [um [[$pll getMaster] getWidth]]
set pll_height [um [[$pll getMaster] getHeight]]

# DIE
# The partitions stand in one row between the port strips, and the length
# follows from their widths, the channels, the hub columns and both ends.
set core_height [expr {$partition_height + 2 * $strip}]
set first_x [snap [expr {$core_margin + $west_end}] 0.432]
set row_width [expr {4 * $lane_width + $dispatch_width + 2 * $channel + 2 * $hub_width}]
set core_width [snap [expr {$first_x - $core_margin + $row_width + $east_logic}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um (%.1f um2, %.2f:1), core %.3f x %.3f um, hub columns %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
  $core_width $core_height $hub_width]

# PLL
# Against the west edge, halfway up, with its pins east. Its halo is kept
# free of rows and cells, and the west-end logic stands north and south of it. Its pins, like the SRAMs', meet the M4
# tracks only at a y on the 0.048 um pitch.
set pll_x $core_margin
set pll_y [snap [expr {$core_margin + ($core_height - $pll_height) / 2}] 0.048]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM
set keepout [list [expr {$pll_x - $core_margin}] [expr {$pll_y - $pll_halo}] \
  [expr {$pll_x + $pll_width + $pll_halo}] [expr {$pll_y + $pll_height + $pll_halo}]]

set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_x1 keep_y1 keep_x2 keep_y2
odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x_max [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set x [expr {int(ceil(double($keep_x2 - $core_margin * $dbu) / $site_width)) * $site_width + round($core_margin * $dbu)}]
  set sites [expr {($x_max - $x) / $site_width}]
  odb::dbRow_create $block ${name}_east $site $x $y $orient HORIZONTAL $sites $site_width
}

# PARTITIONS, WEST TO EAST
# Lanes 2 and 3 are mirrored so that every port edge faces the hub.
# The partitions' M4 pins meet the top's M4 tracks only where y is a
# multiple of the 0.048 um M4 pitch.
set y [snap [expr {$core_margin + $strip}] 0.048]
set x $first_x
foreach inst [list [lindex $lanes 0] [lindex $lanes 1] hub $dispatch hub [lindex $lanes 2] [lindex $lanes 3]] \
    orient {R0 R0 {} R0 {} MY MY} gap [list $channel 0 0 0 0 $channel 0] {
  if {$inst eq "hub"} {
    set x [expr {$x + $hub_width}]
    continue
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + [um [[$inst getMaster] getWidth]] + $gap}]
}

# PINS
# Streams and forwarded clocks over dispatch, test, reference and ring
# input west, ring output east. No pin faces the PLL.
set dispatch_box [$dispatch getBBox]
set stream_span "[um [$dispatch_box xMin]]-[um [$dispatch_box xMax]]"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match s_axis_* $name] || $name eq "core_clk_north"} {
    lappend north $name
  } elseif {[string match m_axis_* $name] || $name eq "core_clk_south"} {
    lappend south $name
  } elseif {[string match ring_out_* $name]} {
    lappend east $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names $north -region top:$stream_span
set_io_pin_constraint -pin_names $south -region bottom:$stream_span
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $west -region left:*
# The halo's routing obstruction reaches the west edge, so pins keep 0.5 um
# clear of it. Pins right at its ends broke spacing against it.
set halo_pin_clearance 0.5
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 \
  -exclude left:[expr {[lindex $keepout 1] - $halo_pin_clearance}]-[expr {[lindex $keepout 3] + $halo_pin_clearance}]

# PORT STRIPS
# Left open, placement packed the output stream's multiplexers into the
# south strip under dispatch and global routing overflowed there. A partial
# blockage keeps the strips for the port buffers and sends that logic to the
# hub columns.
set strip_density 10
foreach {strip_y1 strip_y2} [list $core_margin [expr {$core_margin + $strip}] \
    [expr {$die_height - $core_margin - $strip}] [expr {$die_height - $core_margin}]] {
  set blockage [odb::dbBlockage_create $block [expr {round([lindex $keepout 2] * $dbu)}] [expr {round($strip_y1 * $dbu)}] \
    [expr {round(($die_width - $core_margin) * $dbu)}] [expr {round($strip_y2 * $dbu)}]]
  $blockage setMaxDensity $strip_density
}
