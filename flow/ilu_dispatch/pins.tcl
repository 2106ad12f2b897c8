# PINS
# Streams leave north and south under the top's stream pins. Lanes 0 and 1
# are reached through the west hub column, lanes 2 and 3 through the east one.
# Placed once at the floorplan, then again after a first global placement,
# so that each port stands in front of the logic that it feeds.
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

# STREAM PINS
# The top's stream pins stand right above these, each with a port buffer in
# the top's 5.13 um strip. Placed where the logic pulls them, 34 of them
# fell into 5 um and the top's strip did not route, so they are spread
# evenly over each edge in name order and fixed, and the stream registers
# follow them in placement. The top's M5 straps in its port strips cross
# these edges at 2.292 um (the VSS strap; VDD follows 0.192 um east) modulo
# the 5.52 um strap pitch, in this partition's coordinates as the top places
# it (x = 310.608 um). A pin right under them can only leave through M6, and
# two such pins side by side broke the end-of-line spacing at the top, so no
# pin stands there, 0.1 um to either side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set top_strap_phase 2.292
set top_strap_pair [expr {2 * $strap_width + $strap_spacing}]
set corner_keepout 2.0
set pin_width 0.024
set pin_length 0.084
set tracks {}
foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
  set x [expr {double($track) / $dbu}]
  if {$x < $corner_keepout || $x > $die_width - $corner_keepout} {
    continue
  }
  set offset [expr {fmod($x - ($top_strap_phase - 0.1), $strap_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $strap_pitch}]
  }
  if {$offset <= $top_strap_pair + 0.2 + $pin_width || $offset >= $strap_pitch - $pin_width} {
    continue
  }
  lappend tracks $x
}

foreach {edge names y} [list north $north [expr {$die_height - $pin_length / 2}] south $south [expr {$pin_length / 2}]] {
  set names [lsort -dictionary $names]
  set count [llength $names]
  set step [expr {double([llength $tracks] - 1) / ($count - 1)}]
  if {$step < 2} {
    error "$count $edge stream pins on [llength $tracks] free M5 tracks"
  }
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(round($index * $step))}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $pin_width $pin_length]
    incr index
  }
}

# LANE PINS
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
