set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set action $::env(ACTION)
set out $::env(OUT)
set dir $::env(DIR)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "HANDOFF SDC FAIL: $message"
  exit 1
}

foreach file [list $dir/layout/final.v $dir/parasitics/SS.spef $dir/parasitics/FF.spef $::env(SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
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
  if {[info exists ::env(VIEWS)]} {
    foreach {partition folder} $::env(VIEWS) {
      lappend files $folder/${partition}_$corner.lib
    }
  }
  foreach file $files {
    if {![file readable $file]} {
      fail "$file is missing"
    }
    read_liberty -corner $corner $file
  }
}

read_verilog $dir/layout/final.v
link_design $level
read_spef -corner ss $dir/parasitics/SS.spef
read_spef -corner ff $dir/parasitics/FF.spef

# CONSTRAINTS
# The SDC is read as after the clock tree, so that the committed constraints'
# budgets resolve to their reference registers' clock pins.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
}
set_propagated_clock [all_clocks]

# The rising clock arrival at a pin at one corner: early and late.
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\((\S+) \^\)\s+r\s+([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# WRITTEN SDC
if {$action eq "write"} {
  write_sdc -no_timestamp -digits 6 $out
  set handle [open $out]
  set text [read $handle]
  close $handle
  # The timer writes times in picoseconds and loads in femtofarads, the kit's
  # Liberty units, and says so nowhere, so the units go in after the design.
  if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]} {
    fail "$out has no current_design line"
  }
  set handle [open $out w]
  puts -nonewline $handle $text
  close $handle
  set referenced [regexp -all -- {-reference_pin} $text]
  puts "$out: [llength [split $text \n]] lines, $referenced port delays with a reference pin"
  if {$referenced == 0} {
    fail "$out names no reference pin"
  }
  if {[info exists ::env(NUMERIC_OUT)]} {
    # The comparison's bad input replaces each reference pin by its clock arrival
    # at SS, the way a single-corner number would. An input delay launches at the
    # late arrival for -max and the early one for -min. An output delay moves the
    # capturing edge, by the early arrival for -max and the late one for -min.
    set lines {}
    foreach line [split $text "\n"] {
      if {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line \
             -> kind delay head pin tail]} {
        lassign [rise_arrival [get_pins $pin] ss] early late
        set max [string match {*-max*} $head]
        if {$kind eq "input"} {
          set delay [expr {$delay + ($max ? $late : $early)}]
        } else {
          set delay [expr {$delay - ($max ? $early : $late)}]
        }
        set line "set_${kind}_delay [format %.6f $delay] $head[string trimleft $tail]"
      }
      lappend lines $line
    }
    set handle [open $::env(NUMERIC_OUT) w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    puts "$::env(NUMERIC_OUT): reference pins replaced by their SS arrival"
  }
  puts "HANDOFF SDC WRITTEN"
  exit 0
}

if {$action ne "slacks"} {
  fail "ACTION must be write or slacks, not $action"
}

# PORT SLACKS
# The worst slack of the paths from each input or to each output, or 'untimed'.
set handle [open $out w]
set timed 0
set ports {}
foreach object [get_ports *] {
  lappend ports [list [get_full_name $object] $object]
}
foreach pair [lsort -index 0 $ports] {
  lassign $pair port object
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    set through [list -from $object]
  } else {
    set through [list -to $object]
  }
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths {*}$through -scenes $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts $handle "$port $corner $check untimed"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      puts $handle [format "%s %s %s %.3f" $port $corner $check $slack]
      incr timed
    }
  }
}
close $handle
puts "$out: $timed port slacks"
puts "HANDOFF SDC SLACKS"
