# The lane's ECO round.
#
# Each register file's pin channel lies between the file's halo and the first
# VDD strap beyond it on the side where the file's pins are, and the rows there
# are fed from that strap alone: cells within it dropped 0.51 to 0.52% against
# the lane's 0.5%. The round moves every cell that lies in that stretch, beside
# a register file, to just past the strap, and gives each register file's own
# leaf buffer a BUFx6f, which drives the file's two clock pins within the clock
# slew limit and draws less than a BUFx12f. It then repairs as the others do:
# slew and load limits, setup, then hold.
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
set gap [expr {round(0.2 * $dbu)}]
set moved 0
set eco_keepouts {}
foreach file [insts_of fakeregfile_128x64] {
  set box [$file getBBox]

  # The pin side is taken from where the signal pins stand, because a
  # mirrored file faces the other way.
  set pin_x 0.0
  set pins 0
  foreach iterm [$file getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set pin_x [expr {$pin_x + $x}]
      incr pins
    }
  }
  set west [expr {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2.0}]

  # Nearest strap on that side
  set strap ""
  if {$west} {
    foreach x $vdd_straps {
      if {$x < [$box xMin] - $halo} {
        set strap $x
      }
    }
  } else {
    foreach x $vdd_straps {
      if {$x > [$box xMax] + $halo} {
        set strap $x
        break
      }
    }
  }
  set side [expr {$west ? "west" : "east"}]
  if {$strap eq ""} {
    error "no VDD strap $side of [$file getName]"
  }

  # Clearing
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    # The round has locked every movable cell; taps and macros are fixed.
    if {[$inst getPlacementStatus] ne "LOCKED" || $y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    if {$west && $x >= $strap && $x < [$box xMin]} {
      set target [expr {$strap - $gap - [[$inst getMaster] getWidth]}]
    } elseif {!$west && $x >= [$box xMax] && $x < $strap} {
      set target [expr {$strap + $gap}]
    } else {
      continue
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $target $y
    incr moved
  }
  # The stretch stays closed until the round's new cells are legalized, so
  # that hold buffers do not fill it again.
  if {$west} {
    lappend eco_keepouts [odb::dbBlockage_create $block $strap [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend eco_keepouts [odb::dbBlockage_create $block [$box xMax] [$box yMin] $strap [$box yMax]]
  }
  puts "ECO: stretch $side of [$file getName] up to the VDD strap at [um $strap] um"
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
