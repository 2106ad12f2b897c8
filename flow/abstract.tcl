source flow/setup.tcl

# The timing view is written without the driving cells of the inputs, which
# the top's own drivers replace. Each corner's view comes from a session with
# that corner alone, because with several loaded every view takes the slow
# corner's clock to output.
set ::env(SDC_NO_DRIVERS) 1
set ::plain_timing 1
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
if {$stage ne "2_place"} {
  set ::clock_tree_built 1
}
load_stage $stage
set corner [lindex $corners 0]

# LEF
# Signal pins stay on the edges, and the supply pins are the M5 straps.
#
# The top's drop analysis draws a block's whole current at the middle of each
# of its supply pin shapes, while the rows draw it all along each strap. The
# straps are therefore written as pieces, each centred on a crossing of the
# top's M8 strap of its net, so that the current is drawn where the top feeds
# it in. The top's M8 straps of each net are 6.0 um apart and, with the
# partitions' south edge at y = 6.24 um in the top, cross a partition at
# 1.84 um (VDD) and 4.84 um (VSS) modulo 6.0 um. A piece ends midway between
# two such crossings, and a piece shorter than half the pitch joins its
# neighbour. The shapes' union is the strap, as drawn.
set piece_pitch 6.0
set piece_crossings {VDD 1.84 VSS 4.84}
proc supply_pieces {lef pitch crossings} {
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set pin ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> name]} {
      set layer $name
    }
    if {![dict exists $crossings $pin] || $layer ne "M5"
        || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend out $line
      continue
    }
    set edge [expr {[dict get $crossings $pin] + $pitch / 2}]
    set cuts {}
    set k [expr {int(floor(($y0 - $edge) / $pitch))}]
    for {set cut [expr {$edge + $k * $pitch}]} {$cut < $y1} {set cut [expr {$cut + $pitch}]} {
      if {$cut - $y0 >= $pitch / 2 && $y1 - $cut >= $pitch / 2} {
        lappend cuts $cut
      }
    }
    set bottom $y0
    foreach cut [concat $cuts [list $y1]] {
      lappend out [format "%sRECT %s %.3f %s %.3f ;" $indent $x0 $bottom $x1 $cut]
      set bottom $cut
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
}
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  supply_pieces $build/$level.lef $piece_pitch $piece_crossings
}

# TIMING VIEW
if {$stage eq "2_place"} {
  estimate_parasitics -placement
} else {
  extract_for_timing $platform/rcx_patterns.rules $corners
}
report_clock_latency
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
