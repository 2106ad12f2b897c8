# The lane's ECO round.
#
# Each register file's pin channel lies between the file's halo and the first
# VDD strap beyond it, and the rows there are fed from that strap alone: cells
# within it dropped 0.51 to 0.52% against the lane's 0.5%. The round moves
# every cell whose left edge lies in that stretch, beside a register file, to
# just past the strap, and gives each register file's own leaf buffer a
# BUFx6f, which drives the file's two clock pins within the clock slew limit
# and draws less than a BUFx12f. It then repairs as the others do: slew and
# load limits, setup, then hold.
set vdd_straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend vdd_straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set vdd_straps [lsort -integer -unique $vdd_straps]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set moved 0
foreach file [insts_of fakeregfile_128x64] {
  set box [$file getBBox]
  set strap ""
  foreach x $vdd_straps {
    if {$x > [$box xMax] + $halo} {
      set strap $x
      break
    }
  }
  if {$strap eq ""} {
    error "no VDD strap east of [$file getName]"
  }
  set target [expr {$strap + round(0.2 * $dbu)}]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    # The round has locked every movable cell; taps and macros are fixed.
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    if {$x >= [$box xMax] && $x < $strap && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setPlacementStatus PLACED
      $inst setLocation $target $y
      incr moved
    }
  }
  puts "ECO: stretch east of [$file getName] up to the VDD strap at [um $strap] um"
}
puts "ECO: $moved cells moved past the strap"
foreach inst [$block getInsts] {
  if {[string match clkbuf_sram_u_rows_g_buffer_* [$inst getName]]} {
    set vt [regsub {^BUF\w+_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] {\1}]
    replace_cell [$inst getName] BUFx6f_$vt
    puts "ECO: [$inst getName] -> BUFx6f_$vt"
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
