source flow/setup.tcl

# NETLIST
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(SDC)
set_coupling_aim

# AREA
# Cell area counts the scan flops that replace plain ones, so that the
# utilization holds after the swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive vt]} {
    set scan [[ord::get_db] findMaster SDF${edge}${drive}_$vt]
    set area [expr {[um [$scan getWidth]] * [um [$scan getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "Cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# DIE, MACROS AND PINS
source flow/$level/floorplan.tcl

# ROWS AND TAPS
# The end caps are tap cells too, so every row piece beside a macro has a tap
# at each end however short it is.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
