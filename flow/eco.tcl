source flow/setup.tcl
source flow/$level/routing.tcl
set ::clock_tree_built 1
load_stage 6_final
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_dont_use $dont_use_cells
add_sram_hold_margin $sram_hold_uncertainty
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own SPEF where it is given (ECO_SPEF_DIR/CORNER.spef), else a
# fresh extraction.
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach scene $scenes {
    read_spef -corner $scene $::env(ECO_SPEF_DIR)/[regsub {^shift_} $scene {}].spef
  }
} else {
  extract_for_timing $platform/rcx_patterns.rules $corners
}
report_stage

# CELLS BEFORE THE EDITS
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

remove_fillers
set before [cell_states]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# EDITS
# A level's own edits stand in flow/LEVEL/eco.tcl. Without them the round
# repairs slew and load limits, then setup, then hold.
if {[file exists flow/$level/eco.tcl]} {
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[dict size [cell_states]] - [dict size $before]}] cells added, [dict size $touched] nets rewired"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $build/7_eco_drc.rpt -verbose 1
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/7_eco.odb
write_def $build/final.def
write_verilog $build/final.v

extract_for_timing $platform/rcx_patterns.rules $corners
report_stage
