# DIE
# Height is fixed by the top's row of partitions, width follows from the area.
set die_width [snap [expr {($cell_area + $macro_area) / ($utilization * $core_height) + 2 * $core_margin}] $die_step]
set core_width [expr {$die_width - 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# MACROS
# The directory and the two working-row register files stand in one column
# against the back (west) edge with their pins east. The bank SRAMs stand back
# to back beyond the pin channel, the first with its pins west into the
# channel and the second with its pins east towards the logic.
lassign [insts_of fakeregfile_128x64] regfile0 regfile1
set column [list $regfile1 {*}[insts_of fakeram_256x64] $regfile0]

# The column stands on the core's south edge. Row slivers of a few microns
# beside it are dropped by the row cutting, and the M5 straps over the column
# then meet no rail, so the free rows are all kept above it.
#
# The SRAM pins meet the M4 tracks only where the macro's y is a multiple of
# the 0.048 um M4 pitch. Two pitches are left between stacked macros, because
# the lowest pin of the upper one had no clean access beside the lower one's
# obstruction when they abutted.
set x $core_margin
set y [snap $core_margin 0.048]
set stack_gap 0.096
foreach inst $column {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  set y [expr {$y + [um [[$inst getMaster] getHeight]] + $stack_gap}]
}

set column_width [um [[$regfile0 getMaster] getWidth]]
foreach inst $column {
  set column_width [expr {max($column_width, [um [[$inst getMaster] getWidth]])}]
}
set x [snap [expr {$core_margin + $column_width + $pin_channel}] 0.054]
lassign [insts_of fakeram_256x128] bank0 bank1
set bank_height [um [[$bank0 getMaster] getHeight]]
set y [snap [expr {$core_margin + ($core_height - $bank_height) / 2}] 0.048]
place_macro -macro_name [$bank0 getName] -location [list $x $y] -orientation R0 -exact
set x [expr {$x + [um [[$bank0 getMaster] getWidth]]}]
place_macro -macro_name [$bank1 getName] -location [list $x $y] -orientation MY -exact

foreach inst [concat $column $bank0 $bank1] {
  $inst setPlacementStatus FIRM
}

# CORRIDORS
# The channel's signals leave round the ends of the bank column. Cells there
# are held to a low density so that the corridors keep their tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_box [$bank0 getBBox]
set x1 [expr {round(($core_margin + $column_width) * $dbu)}]
set x2 [expr {[[$bank1 getBBox] xMax] + round($corridor_overhang * $dbu)}]
foreach {y1 y2} [list [expr {round($core_margin * $dbu)}] [$bank_box yMin] \
    [$bank_box yMax] [expr {round(($core_margin + $core_height) * $dbu)}]] {
  set corridor [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $corridor setMaxDensity $corridor_density
}

# PINS
# Every port leaves on the hub-facing edge. The top mirrors u_lane2 and u_lane3.
set_io_pin_constraint -pin_names [get_ports *] -region right:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
