set platform $::env(FLOW_HOME)/platforms/asap7
set corners {ss tt ff}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set failures {}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

proc finish {} {
  global failures
  if {[llength $failures] > 0} {
    puts "CHECK VIEWS FAIL [llength $failures]"
    exit 1
  }
  puts "CHECK VIEWS PASS"
  exit 0
}

# VIEW FILES
# VIEWS pairs each cell with its folder, which holds CELL.lef and
# CELL_<corner>.lib for every corner.
set views $::env(VIEWS)
foreach {cell dir} $views {
  set files [list $dir/$cell.lef]
  foreach corner $corners {
    lappend files $dir/${cell}_$corner.lib
  }
  foreach file $files {
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
      fail "$file is missing, empty or unreadable"
    }
  }
}
if {![file readable $::env(NETLIST)]} {
  fail "$::env(NETLIST) is missing"
}
if {[llength $failures] > 0} {
  finish
}

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach {cell dir} $views {
  if {[catch {read_lef $dir/$cell.lef} message]} {
    fail "$dir/$cell.lef: $message"
    continue
  }
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    fail "$dir/$cell.lef has no macro $cell"
  }
}

# LIBERTY
# Every view is read at its own corner, beside the kit's cells of that corner
# and the macros' typical views.
define_corners {*}$corners
foreach corner $corners {
  set kit [string toupper $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$date.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }

  foreach {cell dir} $views {
    set file $dir/${cell}_$corner.lib
    set before [lmap lib [get_libs *] {get_name $lib}]
    if {[catch {read_liberty -corner $corner $file} message]} {
      fail "$file: $message"
      continue
    }
    set added [lmap lib [get_libs *] {expr {[get_name $lib] in $before ? [continue] : [get_name $lib]}}]
    if {[llength $added] != 1 || [get_lib_cells -quiet [lindex $added 0]/$cell] eq ""} {
      fail "$file holds no cell $cell"
      continue
    }
    dict set lib_cells $cell $corner [get_lib_cells [lindex $added 0]/$cell]
  }
}

# PINS
# Each cell's signal pins in its LEF and in its Liberty view at each corner
# must be the same.
proc liberty_pins {cell} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[sta::liberty_port_direction $port] in {power ground}} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [get_name [$members next]]
      }
      $members finish
    } else {
      lappend names [get_name $port]
    }
  }
  $ports finish
  return [lsort $names]
}

proc lef_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

foreach {cell dir} $views {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || ![dict exists $lib_cells $cell]} {
    continue
  }
  set lef [lef_pins $master]
  dict for {corner lib_cell} [dict get $lib_cells $cell] {
    set liberty [liberty_pins $lib_cell]
    if {$liberty ne $lef} {
      set only_lef [lmap pin $lef {expr {$pin in $liberty ? [continue] : $pin}}]
      set only_liberty [lmap pin $liberty {expr {$pin in $lef ? [continue] : $pin}}]
      fail "$cell at $corner: pins only in LEF [lrange $only_lef 0 4], only in Liberty [lrange $only_liberty 0 4]"
    } else {
      puts "$cell $corner: [llength $lef] signal pins agree"
    }
  }
}
if {[llength $failures] > 0} {
  finish
}

# LINK
# The top's netlist is linked on the partitions' and the PLL's views.
read_verilog $::env(NETLIST)
if {[catch {link_design ilu_top} message]} {
  fail "link of ilu_top: $message"
  finish
}
foreach {cell dir} $views {
  if {$cell eq "ilu_top"} {
    continue
  }
  set count [llength [get_cells -quiet -filter "ref_name == $cell" *]]
  puts "ilu_top links $count instance(s) of $cell"
  if {$count == 0} {
    fail "ilu_top has no instance of $cell"
  }
}
finish
