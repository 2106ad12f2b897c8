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
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 1_power_grid
