set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out

# INPUTS
# Each level's folder holds the netlist and the extracted parasitics that
# sign-off wrote for its layout (layout/final.v, parasitics/SS.spef and FF.spef).
set levels {ilu_lane ilu_dispatch ilu_top}
set spef_names {ss SS ff FF}
set missing {}
foreach level $levels {
  set dir [dict get $::env(FLAT_DIRS) $level]
  dict set dirs $level $dir
  foreach file [list layout/final.v parasitics/SS.spef parasitics/FF.spef] {
    if {![file readable $dir/$file]} {
      lappend missing $dir/$file
    }
  }
}
if {[llength $missing] > 0} {
  puts "FLAT TIMING FAIL: missing [join $missing {, }]"
  exit 1
}

# LIBERTY
set corners {ss ff}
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
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  lappend files views/core_pll_$corner.lib
  foreach file $files {
    read_liberty -corner $corner $file
  }
  dict set corner_files $corner $files
}

# NETLISTS
foreach level $levels {
  read_verilog [dict get $dirs $level]/layout/final.v
}
link_design ilu_top

# PARASITICS
# The top's file covers its own nets, and each partition's file is read
# into every instance of that partition.
set partitions {}
foreach level {ilu_lane ilu_dispatch} {
  foreach inst [get_cells -filter "ref_name == $level"] {
    lappend partitions [get_full_name $inst] $level
  }
}
if {[llength $partitions] != 10} {
  puts "FLAT TIMING FAIL: [expr {[llength $partitions] / 2}] partition instances found, 5 expected"
  exit 1
}

proc read_parasitics {scene name} {
  global dirs partitions
  read_spef -corner $scene [dict get $dirs ilu_top]/parasitics/$name.spef
  foreach {inst level} $partitions {
    read_spef -corner $scene -path $inst [dict get $dirs $level]/parasitics/$name.spef
  }
}

foreach {corner name} $spef_names {
  read_parasitics $corner $name
}

# Drivers without parasitics are allowed only where nothing loads them, such
# as unused adder carries and SRAM outputs.
proc check_annotation {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unloaded 0
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] == 0 && ($net eq "" || [get_ports -quiet -of_objects $net] eq "")} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  puts "Unannotated drivers: $unloaded without loads, [llength $loaded] with loads"
  if {[llength $loaded] > 0} {
    puts "FLAT TIMING FAIL: no parasitics on [lrange $loaded 0 9]"
    exit 1
  }
}
check_annotation

# CONSTRAINTS
# One mode is timed in a session. The SDC is read as after the clock tree,
# so that its port budgets count from the registers' mean clock arrival. The
# SRAM views are typical only, so their cells get the 10% derate that the
# partitions' own SDC gives them, which the top's SDC does not repeat.
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/ilu_top_$mode.sdc
set_propagated_clock [all_clocks]
set macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# UNDER THE COUPLING MODEL
# With FLAT_MODEL=1 the run times under the router's model of a sign-off with
# coupling between neighbouring wires, which the layout hooks set
# (set_coupling_aim), and stops after the slack. The parasitics are
# sign-off's, one file a level, so coupling between a partition's own wires
# and the top's wires over it is not in them and not seen here. A router
# without the model fails the run.
set model [expr {[info exists ::env(FLAT_MODEL)] && $::env(FLAT_MODEL)}]
if {$model} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
    puts "FLAT TIMING FAIL: FLAT_MODEL needs the layout hooks' coupling model"
    exit 1
  }
  source $::env(LAYOUT_HOOKS)
  if {[info procs set_coupling_aim] eq ""} {
    puts "FLAT TIMING FAIL: the layout hooks have no coupling model"
    exit 1
  }
  set_coupling_aim
}

# SLACK
proc path_ends {file} {
  set start ""
  set end ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {$start eq ""} {
      regexp {^Startpoint:\s+(\S+)} $line -> start
    }
    if {$end eq ""} {
      regexp {^Endpoint:\s+(\S+)} $line -> end
    }
  }
  close $handle
  return [list $start $end]
}

set summary [open $out/summary_$mode.txt w]
set failures 0
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side -scene $corner]
    set tns [total_negative_slack -$side -scene $corner]
    set report $out/${mode}_${corner}_$check.rpt
    report_checks -path_delay $side -scenes $corner -sort_by_slack -group_path_count 5 -fields {slew capacitance} -digits 1 > $report
    lassign [path_ends $report] start end
    if {$start eq "" || $end eq ""} {
      puts $summary "FAIL $mode $corner $check: no path in $report"
      incr failures
      continue
    }
    set verdict [expr {$wns < 0 ? "FAIL" : "ok"}]
    if {$wns < 0} {
      incr failures
    }
    puts $summary [format "%-4s %-6s %-6s %-6s %10.1f %12.1f  %s -> %s" $verdict $mode $corner $check $wns $tns $start $end]
  }
}

# PATHS ACROSS THE LEVELS
# The worst paths through any pin of a partition, for the hand-off. They are
# reported only, since the slack above already covers them.
set boundary [get_pins [lmap {inst level} $partitions {string cat $inst /*}]]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -scenes $corner -through $boundary -sort_by_slack -group_path_count 10 \
      -fields {slew capacitance} -digits 1 > $out/${mode}_${corner}_${check}_across.rpt
  }
}

# FORWARDED CLOCK SKEW
# The neighbours clock their side of each stream from core_clk_north and
# core_clk_south, while the stream budgets count from the mean clock arrival
# at the stream registers, so the two must agree within the limit. Only the
# functional mode carries core_clk.
set skew_limit $::env(SKEW_LIMIT_PS)

# The rising edge of the named clock at a pin, midway between early and late.
proc rise_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\)\\s+r\\s+(\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# The fanout walk stops at the partitions' pins, so the stream registers are
# found as the ends of the timed paths from and to the stream ports.
proc stream_clock_pins {inputs outputs} {
  set clock_pins {}
  set from [find_timing_paths -from [get_ports $inputs] -scenes ss -group_path_count 100000 -endpoint_path_count 1]
  set to [find_timing_paths -to [get_ports $outputs] -scenes ss -group_path_count 100000 -endpoint_path_count 1]
  foreach {ends side} [list $from endpoint $to startpoint] {
    foreach end $ends {
      set pin [get_property $end $side]
      if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
      if {$clock ne ""} {
        dict set clock_pins [get_full_name $clock] $clock
      }
    }
  }
  return [dict values $clock_pins]
}

# Each forwarded clock leaves beside its own stream.
if {$mode eq "func" && !$model} {
  set streams {
    core_clk_north {s_axis_tdata s_axis_tkeep s_axis_tvalid s_axis_tlast} s_axis_tready
    core_clk_south m_axis_tready {m_axis_tdata m_axis_tkeep m_axis_tvalid m_axis_tlast m_axis_tuser}
  }
  # The same figures with the spread of the registers' arrivals, for the hand-off
  set skew_report [open $out/forwarded_clock_skew.rpt w]
  puts $skew_report [format "%-15s %-6s %10s %10s %10s %10s %10s %10s  %s" clock corner port_ps registers \
    first_ps mean_ps last_ps skew_ps verdict]
  foreach {port inputs outputs} $streams {
    set clock_pins [stream_clock_pins $inputs $outputs]
    if {[llength $clock_pins] == 0} {
      puts $summary "FAIL skew $port: no stream registers found"
      puts $skew_report "$port: no stream registers found"
      incr failures
      continue
    }
    foreach corner $corners {
      set total 0.0
      set arrivals {}
      foreach pin $clock_pins {
        set register [rise_arrival $pin core_clk $corner]
        set total [expr {$total + $register}]
        lappend arrivals $register
      }
      set mean [expr {$total / [llength $clock_pins]}]
      set arrival [rise_arrival [get_ports $port] $port $corner]
      set skew [expr {$arrival - $mean}]
      set verdict [expr {abs($skew) <= $skew_limit ? "ok" : "FAIL"}]
      if {$verdict ne "ok"} {
        incr failures
      }
      puts $summary [format "%s skew %s %s: port %.1f ps, mean of %d stream registers %.1f ps, skew %.1f ps (limit %s)" \
        $verdict $port $corner $arrival [llength $clock_pins] $mean $skew $skew_limit]
      puts $skew_report [format "%-15s %-6s %10.1f %10d %10.1f %10.1f %10.1f %10.1f  %s (limit %s)" $port $corner \
        $arrival [llength $clock_pins] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
        $skew $verdict $skew_limit]
    }
  }
  close $skew_report
}

close $summary
set handle [open $out/summary_$mode.txt]
puts [read $handle]
close $handle
if {$failures > 0} {
  puts "FLAT TIMING FAIL $failures"
  exit 1
}
puts "FLAT TIMING PASS"
