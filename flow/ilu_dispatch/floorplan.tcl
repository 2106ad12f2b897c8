# DIE
# The height is the top's row of partitions and the width the most that the
# area ceiling allows on the 0.432 um step.
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# The two queue SRAMs stand back to back in the middle, below the input
# registers, with their pins facing the logic on either side.
lassign [insts_of fakeram_256x64] even odd
set width [um [[$even getMaster] getWidth]]
set height [um [[$even getMaster] getHeight]]
set x [snap [expr {$die_width / 2 - $width}] 0.054]

# An M5 strap that crosses an SRAM just inside its pin edge drops its via onto
# the SRAM's M4 supply bar next to the pins' wires, closer than M4's spacing
# (9 wires at 0.10 um in the first layout at 62.208 um). The pair moves by
# whole sites from the middle until both pin edges are at least
# sram_strap_clearance from every strap of the core grid.
proc strap_distance {edge} {
  global core_margin_x strap_pitch strap_width strap_spacing
  set best 1e9
  for {set k -1} {$k < 40} {incr k} {
    set vdd [expr {$core_margin_x + $strap_pitch / 2 + $k * $strap_pitch}]
    set low [expr {$vdd - $strap_width / 2}]
    set high [expr {$vdd + $strap_width * 1.5 + $strap_spacing}]
    set distance [expr {$edge < $low ? $low - $edge : ($edge > $high ? $edge - $high : 0.0)}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}
set centre $x
for {set step 0} {$step < 60} {incr step} {
  set x [expr {$centre + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * 0.054}]
  if {[strap_distance $x] >= $sram_strap_clearance && [strap_distance [expr {$x + 2 * $width}]] >= $sram_strap_clearance} {
    break
  }
}
puts [format "SRAM pair at x = %.3f um, pin edges %.3f and %.3f um from the nearest strap" \
  $x [strap_distance $x] [strap_distance [expr {$x + 2 * $width}]]]
# The SRAM pins meet the M4 tracks only where y is a multiple of their 0.048 um pitch.
set y [snap [expr {$die_height - $core_margin - $queue_offset - $height}] 0.048]
place_macro -macro_name [$even getName] -location [list $x $y] -orientation R0 -exact
place_macro -macro_name [$odd getName] -location [list [expr {$x + $width}] $y] -orientation MY -exact
$even setPlacementStatus FIRM
$odd setPlacementStatus FIRM

source flow/$level/pins.tcl
