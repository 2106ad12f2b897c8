# The coupling check's reading of one level: its last routed database, timed
# under laypnr's model of a sign-off with coupling between neighbouring wires
# (set_signoff_aim -coupling 2, with the parts that the layout sets in
# layout_hooks.tcl; flow/setup.tcl's load_stage sets it after the
# constraints). Sign-off itself times without coupling.
#
# One line for each scene (func, shift and, at the top, capture; SS and FF):
#   COUPLING <level> <scene> setup <ps> hold <ps>
# and the worst paths by group after them. tools/coupling.mk holds the bar.
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE)
# A database keeps the parts that its layout set; release 1.2's top had the
# noise cures off. The check reads with them on, as the aim has them.
set_signoff_parts -noise_cures 1
extract_for_timing $platform/rcx_patterns.rules $corners
puts "AIM [get_signoff_aim] PARTS [get_signoff_parts]"

proc worst {scene side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach scene $scenes {
  set setup [worst $scene max]
  set hold [worst $scene min]
  if {$setup eq "" || $hold eq ""} {
    puts "COUPLING $level $scene: no timed path"
    continue
  }
  puts [format "COUPLING %s %s setup %.2f hold %.2f" $level $scene $setup $hold]
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# NETS THAT NEIGHBOURS THROW
# The repairs' noise cures, in a trial that is taken back: each net that they
# would buffer is one that neighbours throw. One line a class:
#   NOISE <level> <class> <count>
# Clock, reset, PLL and handshake nets must number 0.
source scripts/net_classes.tcl
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
puts "NOISE TRIAL BEGIN"
begin_trial
repair_design
set thrown {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set name [[$iterm getNet] getName]
      dict set thrown $name [net_class $name]
    }
  }
}
end_trial -undo
puts "NOISE TRIAL END"
set counts [dict create clock 0 reset 0 pll 0 handshake 0 partition_input 0 other 0]
dict for {name class} $thrown {
  dict incr counts $class
  puts "THROWN $level $class $name"
}
dict for {class count} $counts {
  puts "NOISE $level $class $count"
}
