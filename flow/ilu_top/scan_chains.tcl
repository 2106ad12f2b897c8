# The core tree fills the first chain. The ring and reference trees start the
# second, and the westmost core flops follow them behind a lockup latch, so
# that both chains are equally long.
set core {}
set west_trees {}
foreach root [lsort [dict keys $trees]] {
  if {[string match $core_root $root]} {
    set core [concat $core [dict get $trees $root]]
  } else {
    lappend west_trees $root
  }
}
set second {}
foreach root $west_trees {
  set second [concat $second [snake [dict get $trees $root] 10.0 0]]
}
set share [expr {max(0, [llength $flops] / 2 - [llength $second])}]
set by_x [lsort -real -index 0 [lmap inst $core {list [lindex [location $inst] 0] $inst}]]
set joining [lmap item [lrange $by_x 0 [expr {$share - 1}]] {lindex $item 1}]
set remaining [lmap item [lrange $by_x $share end] {lindex $item 1}]
set chains [list [snake $remaining 10.0 0] [concat $second [snake $joining 10.0 0]]]
