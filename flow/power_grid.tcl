source flow/setup.tcl
load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
source flow/$level/power_grid.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_upper_grid

# SRAMS
# Their horizontal M4 supply stripes take vias from every M5 strap that crosses them.
set srams {}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  if {[llength [insts_of $master]] > 0} {
    lappend srams $master
  }
}
if {[llength $srams] > 0} {
  define_pdn_grid -name srams -macro -cells $srams -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid srams -layers {M4 M5}
}
add_block_grids

pdngen
finish_grid

# M3 PADS
# A stack from the M2 rails to the M5 straps lands on M3 with a pad 90 nm wide
# and 34 nm tall, across M3's direction. The design rule manual (M1-M3 rules)
# asks 25 nm between an edge of 36 nm or less and a longer one (S.2), and 18
# nm between two longer edges (S.1), while the technology file gives the
# router 18 nm for both. Each pad is drawn 40 nm tall, so that its ends are
# long edges and the signal wires on the neighbouring tracks need 18 nm. The
# ends of signal wires on the pad's own tracks face its long top and bottom
# edges and need 25 nm: an M3 routing obstruction over the pad, 7 nm taller
# above and below, keeps them there, since the router holds 18 nm from it.
proc lengthen_m3_pads {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m3 [$tech findLayer M3]
  set half [expr {round(0.020 * [$block getDbUnitsPerMicron])}]
  set short [expr {round(0.036 * [$block getDbUnitsPerMicron])}]
  set keep [expr {round(0.007 * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      set pads [dict create]
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $m3 || [$box yMax] - [$box yMin] > $short} {
            continue
          }
          dict set pads [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] $y] 1
        }
      }
      foreach pad [dict keys $pads] {
        lassign $pad x1 x2 y
        odb::dbSBox_create $swire $m3 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
        odb::dbObstruction_create $block $m3 $x1 [expr {$y - $half - $keep}] $x2 [expr {$y + $half + $keep}]
        incr count
      }
    }
  }
  puts "M3 pads drawn 40 nm tall, each under an obstruction 54 nm tall: $count"
}
lengthen_m3_pads
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 1_power_grid
