# Reading of a level's routed database under laypnr's model of a sign-off
# with coupling (set_signoff_aim, with the parts that the layout sets in
# tools/layout_hooks.tcl). It writes, into READ_DIR:
#   LEVEL_ends.tsv   every end that fails setup or hold under the model, with
#                    its slack under the model and under the model without
#                    its crosstalk terms (set_signoff_parts -crosstalk_terms
#                    0), so that the difference is the coupling push
#   LEVEL_paths.tsv  the worst late path of up to READ_PATHS failing ends,
#                    stage by stage: net, driver, stage delay, the net's
#                    coupling capacitance and its three largest neighbours
#                    with their drivers' early and late arrivals (windows)
#   LEVEL_failing.tsv laypnr's failing-path report (report_failing_paths)
# and, in the log, the repairs' noise messages with the cures on and off,
# each in a trial that is taken back. scripts/coupling_read.py sorts these
# by class.
source flow/setup.tcl
set ::clock_tree_built 1
set ::plain_timing 1
load_stage $::env(STAGE)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing -pairs
set out $::env(READ_DIR)
set max_paths [expr {[info exists ::env(READ_PATHS)] ? $::env(READ_PATHS) : 300}]

proc aim {crosstalk} {
  set_signoff_aim -coupling 2
  set_signoff_parts -bare_ports 0 -follow_tree 0 -port_growth 0 -tight_blocks 0 -crosstalk_terms $crosstalk
}

aim 1
puts "AIM [get_signoff_aim] PARTS [get_signoff_parts]"
puts [format "READ %s model setup %.2f hold %.2f" $level \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_failing_paths -format tsv -bits -slack_max 0 -file $out/${level}_failing.tsv

# FAILING ENDS
set ends {}
foreach check {max min} {
  foreach p [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $p endpoint]
    dict set ends [list $check [get_full_name $pin]] [list $pin [get_property $p slack] \
      [get_full_name [get_property $p startpoint]]]
  }
}

# PATHS
proc net_neighbours {net} {
  sta::redirect_string_begin
  report_net_couplings $net
  set text [sta::redirect_string_end]
  set total 0.0
  set coupled 0.0
  regexp {: ([\d.]+) fF, coupled ([\d.]+)} $text -> total coupled
  set pairs {}
  foreach line [split $text "\n"] {
    if {[regexp {^  (\S+) ([\d.]+)$} $line -> name value]} {
      lappend pairs [list $name $value]
    }
  }
  return [list $total $coupled [lrange [lsort -real -decreasing -index 1 $pairs] 0 2]]
}
proc window {net_name} {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    return "- -"
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [format "%.1f %.1f" [get_property $pin arrival_min] [get_property $pin arrival_max]]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    return "port port"
  }
  return "- -"
}
set file [open $out/${level}_paths.tsv w]
puts $file "end\tstart\tslack\tnet\tdriver\tdriver_cell\tstage_delay\tnet_cap\tcoupled\tneighbour\tneighbour_cc\tneighbour_early\tneighbour_late"
set done 0
foreach p [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set end [get_full_name [get_property $p endpoint]]
  set start [get_full_name [get_property $p startpoint]]
  set slack [format %.1f [get_property $p slack]]
  set last_arrival ""
  foreach point [get_property $p points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $last_arrival ne ""} {
        set delay [format %.1f [expr {$arrival - $last_arrival}]]
      } else {
        set delay -
      }
      if {$net ne ""} {
        lassign [net_neighbours [get_full_name $net]] total coupled neighbours
        set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
        if {[llength $neighbours] == 0} {
          set neighbours {{- -}}
        }
        foreach pair $neighbours {
          lassign $pair name value
          lassign [window $name] early late
          puts $file [join [list $end $start $slack [get_full_name $net] [get_full_name $pin] $cell $delay \
            $total $coupled $name $value $early $late] "\t"]
        }
      }
    }
    set last_arrival $arrival
  }
  incr done
}
close $file
puts "READ paths $done"

# PUSH: the same ends without the crosstalk terms
aim 0
set file [open $out/${level}_ends.tsv w]
puts $file "check\tend\tstart\tslack_model\tslack_no_coupling"
dict for {key value} $ends {
  lassign $key check name
  lassign $value pin slack start
  set plain [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
  puts $file [format "%s\t%s\t%s\t%.1f\t%.1f" $check $name $start $slack $plain]
}
close $file
puts "READ ends [dict size $ends]"

# THROWN NETS: the repairs' own messages, with the cures on and off, each in
# a trial that is taken back. A net that the cures buffer is listed by name.
aim 1
source scripts/net_classes.tcl
foreach cures {1 0} {
  set_signoff_parts -noise_cures $cures
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  puts "NOISE cures $cures"
  begin_trial
  repair_design
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [[$iterm getNet] getName]
          puts "NOISE cures $cures new [$inst getName] [[$inst getMaster] getName] on $net [net_class $net]"
        }
      }
    }
  }
  end_trial -undo
}
