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
proc add_upper_grid {} {
  global upper_strap_width upper_strap_spacing upper_strap_pitch
  add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
  add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# PARTITIONS
# Their M5 supply straps meet the M8 straps in via stacks.
proc add_block_grids {} {
  global pll_halo
  define_pdn_grid -name partitions -macro -cells {ilu_lane ilu_dispatch} -voltage_domains CORE \
    -halo [lrepeat 4 0]
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.114 0.114}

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
# Each PLL supply pin gets an M4 wire that abuts it at the PLL's edge and a
# via stack up to an M9 landing under its own bump, all within the halo.
proc finish_grid {} {
  global pll_supply_offset pll_landing
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set pll [lindex [insts_of core_pll] 0]
  foreach pin {VDDA VSSA} {
    set iterm [$pll findITerm $pin]
    set net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set x [expr {[$pin_box xMax] + round($pll_supply_offset * $dbu)}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set half [expr {([$pin_box yMax] - [$pin_box yMin]) / 2}]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [$tech findLayer M4] [$pin_box xMax] [$pin_box yMin] \
      [expr {$x + $half}] [$pin_box yMax] STRIPE
    foreach layer {M5 M6 M7 M8} {
      odb::dbSBox_create $wire [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}] STRIPE
    }
    set land [expr {round($pll_landing * $dbu / 2)}]
    odb::dbSBox_create $wire [$tech findLayer M9] [expr {$x - $land}] [expr {$y - $land}] \
      [expr {$x + $land}] [expr {$y + $land}] STRIPE
    set step [expr {round(0.144 * $dbu)}]
    foreach via {VIA45 VIA56 VIA67 VIA78 VIA89} {
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          odb::dbSBox_create $wire [$tech findVia $via] [expr {$x + $dx * $step}] [expr {$y + $dy * $step}] STRIPE
        }
      }
    }
  }
}
