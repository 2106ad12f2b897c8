source flow/setup.tcl
read_db $build/$::env(STAGE).odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result {name count detail} {
  global failures
  if {$count == 0} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $count, $detail"
    incr failures
  }
}

proc first_of {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

# SDC OBJECTS
# A pattern that matches nothing is only a warning in the timer, so every
# object query made while the SDC is read is repeated pattern by pattern.
set unmatched {}
proc checked_query {command args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" ni $options && "-of_objects" ni $options} {
    foreach pattern $patterns {
      if {![llength [::sta::${command}_unchecked -quiet {*}$options $pattern]]} {
        lappend ::unmatched "$command $pattern"
      }
    }
  }
  return [::sta::${command}_unchecked {*}$args]
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach command $queries {
  rename ::sta::$command ::sta::${command}_unchecked
  interp alias {} ::sta::$command {} checked_query $command
  interp alias {} ::$command {} checked_query $command
}
if {[catch {read_sdc $::env(SDC)} message]} {
  lappend unmatched "read_sdc: $message"
}
result "SDC objects" [llength $unmatched] [first_of $unmatched]

# UNCONSTRAINED ENDPOINTS
# The chains are stitched after this stage, so SI pins without a net are
# expected here and left out. Every other line of the report must parse.
set unstitched {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
    dict set unstitched [string map {\\ {}} [$inst getName]]/SI 1
  }
}

set report_file $::env(CHECK_DIR)/$level.$::env(STAGE).endpoints.txt
check_setup -verbose -unconstrained_endpoints > $report_file
set report [open $report_file]
set declared 0
set listed 0
set unconstrained {}
set unparsed {}
while {[gets $report line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    incr declared $count
  } elseif {[regexp {^  (\S+)$} $line -> pin]} {
    incr listed
    if {![dict exists $unstitched $pin]} {
      lappend unconstrained $pin
    }
  } elseif {[string trim $line] ne ""} {
    lappend unparsed $line
  }
}
close $report
if {$listed != $declared} {
  lappend unparsed "$declared endpoints declared, $listed listed"
}
result "report parsed" [llength $unparsed] [first_of $unparsed]
result "unconstrained endpoints" [llength $unconstrained] [first_of $unconstrained]
puts "  [dict size $unstitched] unstitched SI pins left out"

# MACROS
# Legal means inside the core, apart from every other macro, unrotated, and
# with the origin on the manufacturing grid and y on the M4 pitch, where the
# SRAM pins stand.
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set pitch [[$tech findLayer M4] getPitch]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set outside {}
set overlapping {}
set off_grid {}
set rotated {}
set unplaced {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set inst [lindex $macros $i]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlapping "$name with [$other getName]"
    }
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid || $y % $pitch} {
    lappend off_grid "$name at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend rotated "$name [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced "$name [$inst getPlacementStatus]"
  }
}
puts "  [llength $macros] macros"
result "macros inside the core" [llength $outside] [first_of $outside]
result "macro overlaps" [llength $overlapping] [first_of $overlapping]
result "macros on grid" [llength $off_grid] [first_of $off_grid]
result "macro orientation" [llength $rotated] [first_of $rotated]
result "macros placed" [llength $unplaced] [first_of $unplaced]

# SUPPLY PINS
# Every power and ground pin of every instance is on a supply net of its own kind.
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] open"
    } elseif {[$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
puts "  $supply_pins supply pins"
result "supply pins" [llength $unconnected] [first_of $unconnected]

if {$failures} {
  puts "check_stage $::env(STAGE): $failures checks failed"
  exit 1
}
puts "check_stage $::env(STAGE): all checks passed"
