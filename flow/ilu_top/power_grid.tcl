set grid_pin_layers M9

# PLL SUPPLY
foreach {name type} {VDD_PLL POWER VSS_PLL GROUND} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSS_PLL -inst_pattern {^u_pll$} -pin_pattern {^VSSA$} -ground

# M8 AND M9
# A stack from an M5 strap to an M8 strap lands on M6 with a piece as tall as
# its rows of cuts, and M6 may be at most 0.64 um tall: the whole 2 um width
# of the M8 strap gave 1.6 um pieces. Four rows at 0.114 um give 0.37 um.
# With the straps' offset at half the pitch, the stacks from the port strips'
# M5 straps stood 0.26 um above the partitions' north edge, among the top's
# wires to the partitions' pins, and the router left seven end-of-line
# markers there; the offset now keeps them 0.9 um or more from the edges.
set stack_max_rows 4
proc add_upper_grid {} {
  global upper_strap_width upper_strap_spacing upper_strap_pitch upper_strap_offset
  add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset $upper_strap_offset
  add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset $upper_strap_offset
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows $::stack_max_rows
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# PARTITIONS
# Their M5 supply straps meet the M8 straps in via stacks.
proc add_block_grids {} {
  global pll_halo
  define_pdn_grid -name partitions -macro -cells {ilu_lane ilu_dispatch} -voltage_domains CORE \
    -halo [lrepeat 4 0]
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows $::stack_max_rows

  # Obstructions over the halo east of the PLL keep the core straps out of
  # the room where the PLL supply climbs to its bumps.
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set box [[lindex [insts_of core_pll] 0] getBBox]
  set halo [expr {round($pll_halo * [$block getDbUnitsPerMicron])}]
  foreach layer {M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMax] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# PLL SUPPLY WIRING
# Each PLL supply pin has three M4 fingers, 0.408 um wide, on the PLL's east
# edge. Each finger gets an M4 wire east into the halo, as wide as the finger,
# and two 3 x 3 via stacks on it up to M7. Every piece has a width that the
# kit's width tables list, an odd multiple of the layer's minimum width (the
# design rule manual's W.3 forbids an even one): 0.408 um on M4 and M5 (17 x
# 24 nm) and 0.416 um on M6 and M7 (13 x 32 nm). An M8 bar joins the pin's six stacks, and an M9 landing
# over it takes the pin's own west-end bump; both stay 1 um from the PLL,
# whose obstruction covers M8 and M9 and asks wide-metal spacing there.
proc finish_grid {} {
  global pll_stack_offsets pll_landing_width pll_wide_spacing
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set pll [lindex [insts_of core_pll] 0]
  if {[$pll getOrient] ne "R0"} {
    error "the PLL supply wiring assumes the PLL in R0"
  }
  lassign [$pll getLocation] origin_x origin_y
  set step [expr {round(0.144 * $dbu)}]
  set offsets {}
  foreach offset $pll_stack_offsets {
    lappend offsets [expr {round($offset * $dbu)}]
  }
  foreach pin {VDDA VSSA} {
    set iterm [$pll findITerm $pin]
    set net [$iterm getNet]
    set wire [odb::dbSWire_create $net ROUTED]
    set fingers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geom [$mpin getGeometry] {
        lappend fingers [list [expr {$origin_x + [$geom xMax]}] [expr {$origin_y + [$geom yMin]}] \
          [expr {$origin_y + [$geom yMax]}]]
      }
    }
    set fingers [lsort -integer -index 1 $fingers]
    set half [expr {([lindex $fingers 0 2] - [lindex $fingers 0 1]) / 2}]
    if {2 * $half != round(0.408 * $dbu)} {
      error "the PLL's supply fingers are [expr {2.0 * $half / $dbu}] um wide; the wiring expects 0.408 um"
    }
    set upper_half [expr {round(0.208 * $dbu)}]
    set edge [lindex $fingers 0 0]
    set first [expr {$edge + [lindex $offsets 0]}]
    set last [expr {$edge + [lindex $offsets end]}]
    set bottom [lindex $fingers 0 1]
    set top [lindex $fingers end 2]
    foreach finger $fingers {
      lassign $finger x y0 y1
      set y [expr {($y0 + $y1) / 2}]
      odb::dbSBox_create $wire [$tech findLayer M4] $x $y0 [expr {$last + $half}] $y1 STRIPE
      foreach offset $offsets {
        set cx [expr {$edge + $offset}]
        foreach layer {M5 M6 M7} {
          set piece [expr {$layer eq "M5" ? $half : $upper_half}]
          odb::dbSBox_create $wire [$tech findLayer $layer] [expr {$cx - $piece}] [expr {$y - $piece}] \
            [expr {$cx + $piece}] [expr {$y + $piece}] STRIPE
        }
        foreach via {VIA45 VIA56 VIA67 VIA78} {
          foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
              odb::dbSBox_create $wire [$tech findVia $via] [expr {$cx + $dx * $step}] \
                [expr {$y + $dy * $step}] STRIPE
            }
          }
        }
      }
    }
    # M8 and M9 keep the wide-metal spacing from the PLL's obstruction.
    set wide [expr {$edge + round($pll_wide_spacing * $dbu)}]
    odb::dbSBox_create $wire [$tech findLayer M8] $wide $bottom [expr {$last + $half}] $top STRIPE
    odb::dbSBox_create $wire [$tech findLayer M9] $wide $bottom \
      [expr {$wide + round($pll_landing_width * $dbu)}] $top STRIPE
    for {set x [expr {$wide + $step / 2}]} {$x < $last + $half - $step / 4} {incr x $step} {
      for {set y [expr {$bottom + $step / 2}]} {$y < $top - $step / 4} {incr y $step} {
        odb::dbSBox_create $wire [$tech findVia VIA89] $x $y STRIPE
      }
    }
  }

  add_halo_blockages $pll
}

# PLL HALO
# Routing blockages on every signal layer keep the top's wires out of the
# halo, as the top's abstract tells the chip. Only a window on the east side,
# level with the PLL's signal pins, stays open for their own wiring, and only
# on the pins' layer. With every layer open there, a repair net between a
# buffer south of the halo and one north of it was routed through the window
# on M5 and M6.
proc add_halo_blockages {pll} {
  global pll_halo pll_pin_window pll_pin_layer max_layer
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [list [[$pll getBBox] xMin] [[$pll getBBox] yMin] [[$pll getBBox] xMax] [[$pll getBBox] yMax]] x1 y1 x2 y2
  set halo [expr {round($pll_halo * $dbu)}]
  lassign [lmap value $pll_pin_window {expr {$y1 + round($value * $dbu)}}] window_y1 window_y2
  set boxes [list \
    [list 0 [expr {$y1 - $halo}] [expr {$x2 + $halo}] $y1] \
    [list 0 $y2 [expr {$x2 + $halo}] [expr {$y2 + $halo}]] \
    [list 0 $y1 $x1 $y2] \
    [list $x2 $y1 [expr {$x2 + $halo}] $window_y1] \
    [list $x2 $window_y2 [expr {$x2 + $halo}] $y2]]
  set last [[$tech findLayer $max_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $last} {
      continue
    }
    foreach box $boxes {
      odb::dbObstruction_create $block $layer {*}$box
    }
    if {[$layer getName] ne $pll_pin_layer} {
      odb::dbObstruction_create $block $layer $x2 $window_y1 [expr {$x2 + $halo}] $window_y2
    }
  }
}
