source flow/setup.tcl

# The view is written without driving cells, because the model would count the
# clock ports' driver into every arc. Each corner comes from a session of its
# own, since with several loaded the fast view takes the slow clock to output.
set ::env(SDC_NO_DRIVERS) 1
set ::plain_timing 1
set ::clock_tree_built 1
load_stage $::env(VIEW_STAGE)
set corner [lindex $corners 0]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# PLL SUPPLY PINS
# VDD_PLL and VSS_PLL have no pins in the layout, because the bumps land on
# their M9 landings directly. They become pins here, in this session alone.
proc add_landing_pin {name} {
  global block tech
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set found 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr found
    }
  }
  if {$found == 0} {
    error "$name has no M9 landing"
  }
}

# PLL HALO
# The abstract blocks a whole layer wherever the top has metal on it, so an
# obstruction of the halo made in the database would close Pad over the whole
# block. The halo goes into the written LEF instead, on every routing layer.
# On Pad it leaves out the PLL's supply landings, where the bumps land.
proc halo_box {} {
  global block pll_halo
  set box [[lindex [insts_of core_pll] 0] getBBox]
  set halo [expr {round($pll_halo * [$block getDbUnitsPerMicron])}]
  return [list 0 [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Rectangles that cover box less the holes, one column at a time
proc cover_without {box holes} {
  lassign $box x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    lappend xs [expr {max($x0, min($x1, $hx0))}] [expr {max($x0, min($x1, $hx1))}]
    lappend ys [expr {max($y0, min($y1, $hy0))}] [expr {max($y0, min($y1, $hy1))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set rects {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set bottom ""
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
      set open 1
      foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$left >= $hx0 && $right <= $hx1 && $low >= $hy0 && $high <= $hy1} {
          set open 0
        }
      }
      if {$open && $bottom eq ""} {
        set bottom $low
      } elseif {!$open && $bottom ne ""} {
        lappend rects [list $left $bottom $right $low]
        set bottom ""
      }
    }
    if {$bottom ne ""} {
      lappend rects [list $left $bottom $right [lindex $ys end]]
    }
  }
  return $rects
}

proc add_halo_obstructions {lef} {
  global block tech
  set dbu [$block getDbUnitsPerMicron]
  set landings {}
  foreach name {VDD_PLL VSS_PLL} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend landings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set lines {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set holes [expr {[$layer getName] eq "Pad" ? $landings : {}}]
    lappend lines "    LAYER [$layer getName] ;"
    foreach rect [cover_without [halo_box] $holes] {
      lappend lines "     RECT [join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}]] ;"
    }
  }

  set file [open $lef]
  set text [read $file]
  close $file
  set at [string first "\n  OBS\n" $text]
  if {$at < 0} {
    error "no OBS section in $lef"
  }
  set at [string first "\n  END\n" $text $at]
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 $at][join $lines "\n"][string range $text $at end]"
  close $file
}

# LEF
if {$corner eq "ss"} {
  add_landing_pin VDD_PLL
  add_landing_pin VSS_PLL
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  add_halo_obstructions $build/$level.lef
}

# TIMING VIEW
extract_for_timing $platform/rcx_patterns.rules $corners
report_clock_latency
set lib $build/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $lib

# LIBERTY HEADER
# The arcs of the written model, counted by check and clock pin, and the
# ports that it leaves without any, so that the file says what it holds.
proc port_group {name} {
  return [regsub {\[\d+\]$} $name {[*]}]
}

proc model_arcs {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set stack {}
  set arcs {}
  set timed {}
  set groups {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
      lappend stack [list $kind $name]
      if {$kind eq "pin"} {
        dict lappend groups [port_group $name] $name
      } elseif {$kind eq "timing"} {
        set type combinational
        set related ""
      }
    } elseif {[string match "*\{" $line]} {
      lappend stack {group ""}
    } elseif {$line eq "\}"} {
      lassign [lindex $stack end] kind name
      set stack [lrange $stack 0 end-1]
      if {$kind eq "timing"} {
        set pin [lindex [lsearch -inline -index 0 -all $stack pin] end 1]
        dict incr arcs [list $type $related]
        dict set members [list $type $related] [port_group $pin] 1
        dict set timed $pin 1
      }
    } elseif {[regexp {^timing_type\s*:\s*(\w+)} $line -> value]} {
      set type $value
    } elseif {[regexp {^related_pin\s*:\s*"?([^";]+)"?} $line -> value]} {
      set related $value
    }
  }

  set lines {}
  foreach key [lsort [dict keys $arcs]] {
    lassign $key type related
    set count [dict get $arcs $key]
    set against [expr {$related eq "" ? "" : " against $related"}]
    set noun [expr {$count == 1 ? "arc" : "arcs"}]
    lappend lines "  $type$against: $count $noun on [join [lsort [dict keys [dict get $members $key]]] {, }]"
  }
  set bare {}
  set partly {}
  foreach group [lsort [dict keys $groups]] {
    set pins [dict get $groups $group]
    set count [llength [lmap pin $pins {expr {[dict exists $timed $pin] ? 1 : [continue]}}]]
    if {$count == 0} {
      lappend bare $group
    } elseif {$count < [llength $pins]} {
      lappend partly "$group ($count of [llength $pins] bits)"
    }
  }
  lappend lines "  arcs on some bits only: [join $partly {, }]"
  lappend lines "  no arcs: [join $bare {, }]"
  return $lines
}

set header [list \
  "Timing model of $level at $corner, written by flow/top_views.tcl (make views-ilu_top)." \
  "It is an estimate. The partitions are timed from their own abstracts and" \
  "Liberty views, which rest on the SRAMs' typical-only views, derated by 10% at" \
  "SS and FF." \
  "" \
  "The core clock starts at the PLL's output, inside the block, so no path of the" \
  "core domain reaches the model. The stream ports and the forwarded clocks" \
  "core_clk_north and core_clk_south therefore carry no arcs. The port budgets" \
  "give the stream ports 500 ps each way from the core clock's mean arrival at" \
  "the stream registers, and the flat timing reports the skew of each forwarded" \
  "clock to that mean (62 ps at most)." \
  "" \
  "Arcs by check and clock pin:" \
  {*}[model_arcs $lib]]
set file [open $lib]
set text [read $file]
close $file
set file [open $lib w]
puts $file "/*\n[join [lmap line $header {string trimright " $line"}] "\n"]\n*/"
puts -nonewline $file $text
close $file
