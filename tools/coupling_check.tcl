# The router's estimate of coupling between neighbouring wires, on a level's
# last routed database. Sign-off times without coupling; this only reports
# what laypnr's own model foretells, and judges nothing.
#
# Three readings, each of every scene (func, shift and capture at SS and FF):
#   plain       the timer as in the flow's stages, without coupling
#   coupling 1  set_signoff_aim with -coupling 1: the aim's other factors
#               (share, port clocks that follow the tree), no coupling
#   coupling 2  set_signoff_aim with -coupling 2, laypnr's own default: the
#               same, with the delay that switching neighbours add or take
# The difference between the last two is the coupling estimate.
# Each reading prints one COUPLING line; the make rule fails on a missing one.
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE)
extract_for_timing $platform/rcx_patterns.rules $corners

proc reading {name} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "COUPLING %s %s setup %.2f hold %.2f" $::level $name \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

reading plain
set_signoff_aim -coupling 1
reading coupling_1
set_signoff_aim -coupling 2
reading coupling_2
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
