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
set partition_y $y
set x $first_x
set hub_columns {}
foreach inst [list [lindex $lanes 0] [lindex $lanes 1] hub $dispatch hub [lindex $lanes 2] [lindex $lanes 3]] \
    orient {R0 R0 {} R0 {} MY MY} gap [list $channel 0 0 0 0 $channel 0] {
  if {$inst eq "hub"} {
    lappend hub_columns [list $x [expr {$x + $hub_width}]]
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

# REGIONS
# The placer and the legalizer keep every cell outside a region's group out
# of its boxes, whatever the region's type, so both regions are fences and
# their boxes leave room for the cells that join no group. These are the
# clock tree, the port buffers and the repair buffers, among them the
# repeaters between the hub and the lanes, which filled about half of each
# hub column in release 1.1. The west-end logic stands in a band north and
# south of the halo, and the hub in the lane side of each hub column.
lassign $keepout halo_x1 halo_y1 halo_x2 halo_y2
set west_boxes [list \
  [list $core_margin [expr {$halo_y1 - $west_logic_depth}] $first_x $halo_y1] \
  [list $core_margin $halo_y2 $first_x [expr {$halo_y2 + $west_logic_depth}]]]

set partition_top [expr {$partition_y + $partition_height}]
set hub_band [snap [expr {$hub_width * $hub_logic_share}] 0.432]
set dispatch_x [um [[$dispatch getBBox] xMin]]
set hub_boxes {}
foreach column $hub_columns {
  lassign $column column_x1 column_x2
  if {$column_x2 <= $dispatch_x} {
    lappend hub_boxes [list $column_x1 $partition_y [expr {$column_x1 + $hub_band}] $partition_top]
  } else {
    lappend hub_boxes [list [expr {$column_x2 - $hub_band}] $partition_y $column_x2 $partition_top]
  }
}

# Members by name
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set member [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {group patterns} [list west_logic $west_logic_cells hub_logic $hub_logic_cells] {
    if {[matches $name $patterns]} {
      dict set member $name $group
    }
  }
}

# Unnamed logic joins a group when every register in its fan-out cone is
# one of that group's. Left out, the hub's multiplexers were pushed out of
# the columns with their registers inside, and the hub missed by 2 ns.
proc sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

set reached [dict create]
proc reached_groups {inst} {
  global member reached
  set name [$inst getName]
  if {[dict exists $reached $name]} {
    return [dict get $reached $name]
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set sink [$load getInst]
      if {![$load isInputSignal] || [[$sink getMaster] isBlock]} {
        continue
      }
      if {[sequential $sink]} {
        lappend groups [expr {[dict exists $member [$sink getName]] ? [dict get $member [$sink getName]] : "other"}]
      } else {
        lappend groups {*}[reached_groups $sink]
      }
    }
  }
  set groups [lsort -unique $groups]
  dict set reached $name $groups
  return $groups
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $member $name] || [[$inst getMaster] isBlock] || [sequential $inst]} {
    continue
  }
  set groups [reached_groups $inst]
  if {[llength $groups] == 1 && $groups ne "other"} {
    dict set member $name $groups
  }
}

# Groups
# The scan swap rebuilds every plain flop, which would drop it from its
# group, so the members take their scan twins here and the swap only joins
# them to scan_en.
set db [ord::get_db]
foreach {name boxes} [list west_logic $west_boxes hub_logic $hub_boxes] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  }
  set region_group($name) [odb::dbGroup_create $region $name]
  puts "Region $name: [join [lmap box $boxes {format "(%.3f %.3f %.3f %.3f)" {*}$box}] {, }]"
}
foreach name [dict keys $member] {
  set inst [$block findInst $name]
  if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_$vt] ${name}_scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    set inst $scan
  }
  $region_group([dict get $member $name]) addInst $inst
}
foreach name {west_logic hub_logic} {
  set cells [$region_group($name) getInsts]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  puts [format "Group %s: %d cells, %.1f um2" $name [llength $cells] $area]
}
