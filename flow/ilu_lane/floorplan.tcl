# DIE
# The height is the top's row of partitions and the width the most that the
# area ceiling allows on the 0.432 um step.
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {$die_width - 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# Two columns along the back (west) edge. The first holds the directory and
# the first bank SRAM with their pins east into the pin channel. The second
# holds the second bank SRAM with its pins east towards the logic, and above
# it the two register files back to back, the first with its pins west into
# the channel and the second with its pins east.
#
# The SRAM pins meet the M4 tracks only where the macro's y is a multiple of
# the 0.048 um M4 pitch. Two pitches are left between stacked macros, because
# the lowest pin of the upper one had no clean access beside the lower one's
# obstruction when they abutted.
set stack_gap 0.096
lassign [insts_of fakeregfile_128x64] regfile0 regfile1
lassign [insts_of fakeram_256x128] bank0 bank1
set directory [lindex [insts_of fakeram_256x64] 0]
proc height_of {inst} {
  return [um [[$inst getMaster] getHeight]]
}
proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}

set x $core_margin
set column_height [expr {[height_of $directory] + $stack_gap + [height_of $bank0]}]
set y [snap [expr {$core_margin + ($core_height - $column_height) / 2}] 0.048]
place_macro -macro_name [$bank0 getName] -location [list $x $y] -orientation MY -exact
set y [snap [expr {$y + [height_of $bank0] + $stack_gap}] 0.048]
place_macro -macro_name [$directory getName] -location [list $x $y] -orientation MY -exact
set first_column_width [expr {max([width_of $directory], [width_of $bank0])}]

set x [snap [expr {$core_margin + $first_column_width + $pin_channel}] 0.054]
set column_height [expr {[height_of $bank1] + $stack_gap + [height_of $regfile0]}]
set y [snap [expr {$core_margin + ($core_height - $column_height) / 2}] 0.048]
place_macro -macro_name [$bank1 getName] -location [list $x $y] -orientation MY -exact
set y [snap [expr {$y + [height_of $bank1] + $stack_gap}] 0.048]

# The register files stand on phases of the 0.144 um track pattern (M3 and
# M5 pitches) at which the router reached every pin. On the bank SRAM's
# phase it dropped vias onto the east file's pins within spacing of its M4
# supply bars (287 markers), and abutting files on one phase left a marker on
# the first pin of one or the other. Their backs stand at least 0.1 um apart.
proc on_phase {x phase} {
  set placed [expr {floor($x / 0.144) * 0.144 + $phase}]
  return [expr {$placed < $x - 1e-6 ? $placed + 0.144 : $placed}]
}
set x_file [on_phase $x $regfile_west_phase]
place_macro -macro_name [$regfile0 getName] -location [list $x_file $y] -orientation R0 -exact
set x_file [on_phase [expr {$x_file + [width_of $regfile0] + 0.1}] $regfile_east_phase]
place_macro -macro_name [$regfile1 getName] -location [list $x_file $y] -orientation MY -exact

set macros [list $bank0 $directory $bank1 $regfile0 $regfile1]
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# CORRIDORS
# The channel's signals leave round the ends of the second column. Cells
# there are held to a low density so that the corridors keep their tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x1 [expr {round(($core_margin + $first_column_width) * $dbu)}]
set x2 [expr {max([[$bank1 getBBox] xMax], [[$regfile1 getBBox] xMax]) + round($corridor_overhang * $dbu)}]
set column_bottom [[$bank1 getBBox] yMin]
set column_top [[$regfile0 getBBox] yMax]
foreach {y1 y2} [list [expr {round($core_margin * $dbu)}] $column_bottom \
    $column_top [expr {round(($core_margin + $core_height) * $dbu)}]] {
  set corridor [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $corridor setMaxDensity $corridor_density
}

source flow/$level/pins.tcl
