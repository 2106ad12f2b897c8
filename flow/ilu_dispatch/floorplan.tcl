# DIE
# Height is fixed by the top's row of partitions, width follows from the area.
set die_width [snap [expr {($cell_area + $macro_area) / ($utilization * $core_height) + 2 * $core_margin}] $die_step]
set core_width [expr {$die_width - 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# MACROS
# The two queue SRAMs stand back to back in the middle, below the input
# registers, with their pins facing the logic on either side.
lassign [insts_of fakeram_256x64] even odd
set width [um [[$even getMaster] getWidth]]
set height [um [[$even getMaster] getHeight]]
set x [snap [expr {$die_width / 2 - $width}] 0.054]
# The SRAM pins meet the M4 tracks only where y is a multiple of their 0.048 um pitch.
set y [snap [expr {$die_height - $core_margin - $queue_offset - $height}] 0.048]
place_macro -macro_name [$even getName] -location [list $x $y] -orientation R0 -exact
place_macro -macro_name [$odd getName] -location [list [expr {$x + $width}] $y] -orientation MY -exact
$even setPlacementStatus FIRM
$odd setPlacementStatus FIRM

# PINS
# Streams leave north and south under the top's stream pins. Lanes 0 and 1
# are reached through the west hub column, lanes 2 and 3 through the east one.
proc lane_port {name} {
  if {[regexp {^(row|chk)([0-3])_} $name -> kind lane]} {
    return $lane
  }
  if {[regexp {^(diag|recip)_valid\[(\d+)\]$} $name -> kind bit]} {
    return $bit
  }
  if {[regexp {^diag_row\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit / 10}]
  }
  if {[regexp {^diag_value\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit / 32}]
  }
  return -1
}

foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[string match s_axis_* $name]} {
    lappend north $name
  } elseif {[string match m_axis_* $name]} {
    lappend south $name
  } elseif {[lane_port $name] >= 2} {
    lappend east $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $west -region left:*
# The top's M5 straps in its port strips cross the north and south edges at
# 4.164 um (the VDD strap; the VSS strap follows 0.192 um east) modulo the
# 5.52 um strap pitch, in this partition's coordinates as the top places it
# (x = 386.208 um). A pin right under them can only leave through M6 at the
# edge, and two such pins side by side broke the end-of-line spacing at the
# top, so the edges are closed to pins there, 0.1 um to either side.
set top_strap_phase 4.164
set top_strap_pair [expr {2 * $strap_width + $strap_spacing}]
set excluded {}
for {set x [expr {$top_strap_phase - 0.1}]} {$x < $die_width} \
    {set x [expr {$x + $strap_pitch}]} {
  set span [format "%.3f-%.3f" $x [expr {$x + $top_strap_pair + 0.2}]]
  lappend excluded -exclude top:$span -exclude bottom:$span
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 {*}$excluded
