source flow/setup.tcl
source flow/$level/routing.tcl
set ::clock_tree_built 1
load_stage 6_final
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_dont_use $dont_use_cells
add_sram_hold_margin $sram_hold_uncertainty
add_arithmetic_setup_margin $arithmetic_cells $arithmetic_setup_uncertainty
add_register_hold_margin $hold_margin_cells $hold_margin_uncertainty
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own SPEF where it is given (ECO_SPEF_DIR/CORNER.spef), else a
# fresh extraction.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach scene $scenes {
    read_spef -corner $scene $::env(ECO_SPEF_DIR)/[regsub {^(shift|capture)_} $scene {}].spef
  }
} else {
  extract_for_timing $platform/rcx_patterns.rules $corners
}
report_stage

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# The router goes on from its own wires when it is called again, so a round
# that leaves markers gets up to three more calls.
proc route_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

proc marker_nets {report} {
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  set names [regexp -all -inline -line {net:(\S+)} [read $file]]
  close $file
  set found {}
  foreach {match name} $names {
    lappend found $name
  }
  return [lsort -unique $found]
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Pins over the slew limit, as the timer reports them.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The repair estimates wires as the crow flies, so it does not see a net
# that the router took round an SRAM. Such a net's driver, where it is a
# buffer or an inverter, is given the strongest cell of its kind and
# threshold voltage.
proc upsize_slow_drivers {} {
  set strongest {BUF BUFx12f INV INVx13}
  set done {}
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[dict exists $done $name]} {
        continue
      }
      if {![regexp {^(BUF|INV)x\w+_(ASAP7_75t_\w+)$} $master -> kind vt]} {
        puts "ECO: $pin over the slew limit, its driver $name ($master) is no buffer or inverter"
        continue
      }
      set stronger [dict get $strongest $kind]_$vt
      if {$master eq $stronger} {
        puts "ECO: $pin over the slew limit, its driver $name is already $master"
        continue
      }
      replace_cell $name $stronger
      dict set done $name 1
      puts "ECO: $name $master -> $stronger for $pin"
    }
  }
}

# ROUNDS
# A round edits the routed design, legalizes only new and resized cells,
# rewires the nets that they touch, routes and extracts again. The first round
# takes the level's own edits (flow/LEVEL/eco.tcl), or else repairs slew and
# load limits, then setup, then hold. A net that the repair splits can still
# come out over its limit once routed, where the router takes it round an
# SRAM that the estimate crossed, so further rounds upsize the drivers of the
# nets still over the limit on the new extraction, up to three rounds in all.
set max_rounds 3
for {set round 1} {$round <= $max_rounds} {incr round} {
  remove_fillers
  set before [cell_states]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental

  # EDITS
  if {$round > 1} {
    upsize_slow_drivers
  } elseif {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
  } else {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
  }

  # Only new and resized cells move in legalization.
  set after [cell_states]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # A level's edits may close stretches to new cells, until this legalization.
  if {[info exists eco_keepouts]} {
    foreach blockage $eco_keepouts {
      odb::dbBlockage_destroy $blockage
    }
    unset eco_keepouts
  }

  # WIRES OF CHANGED NETS
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # Nets that the router left markers on are routed again from scratch.
  if {$round == 1} {
    foreach name [marker_nets $build/5_route_drc.rpt] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: [expr {[dict size [cell_states]] - [dict size $before]}] cells added, [dict size $touched] nets rewired"
  global_route -end_incremental

  # ROUTE AND FILL
  detailed_route -output_drc $build/7_eco_drc.rpt -verbose 1
  for {set call 2} {$call <= 4 && [route_markers $build/7_eco_drc.rpt] > 0} {incr call} {
    puts "ECO round $round: [route_markers $build/7_eco_drc.rpt] router markers left, routing call $call"
    detailed_route -output_drc $build/7_eco_drc.rpt -verbose 1
  }
  if {[route_markers $build/7_eco_drc.rpt] > 0} {
    error "ECO round $round: [route_markers $build/7_eco_drc.rpt] router markers left after four calls"
  }
  filler_placement $fill_cells
  global_connect

  # The database and the DEF are written ahead of extraction, as in the
  # final stage.
  write_db $build/7_eco.odb
  write_def $build/final.def
  write_verilog $build/final.v

  extract_for_timing $platform/rcx_patterns.rules $corners
  set left [limit_violations]
  puts "ECO round $round: $left slew and load limit violations left"
  if {$left == 0} {
    break
  }
}
check_placement -verbose
report_stage
report_check_types -max_slew -max_capacitance -max_fanout -violators
