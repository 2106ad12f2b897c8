# SETTINGS FROM THE MAKEFILE
set level $::env(SYNTH_LEVEL)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set slvt_limit $::env(SYNTH_SLVT_MAX)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Every threshold at the slow corner. The first file sets the units (ps, fF).
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros and partitions after the cells. The kit's fakeram and fakeregfile views are typical only.
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Technology, cell and macro abstracts, for the wires of the layout estimate
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# CELL CHOICE
# Small cells as the platform bars them, flip-flops and latches without a scan twin, and the scan
# cells themselves, which layout swaps in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHL* DLL* SDF* ICG*}
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Registers keep their names and are not joined, so the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# DESIGN
set boxes {}
foreach box $::env(SYNTH_BOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay even where they are always enabled. Every one sits in the clock gate wrapper.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize
report_results
report_cell_usage -flat

# COUNTS
set total 0
set flops 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $name]} continue
  incr total
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { incr flops }
  if {[string match *_SL $name]} { incr slvt }
}
set share [expr {$total ? double($slvt) / $total : 0.0}]
puts [format "COUNTS %s cells %d flops %d slvt %d slvt_share %.3f" $level $total $flops $slvt $share]

# SLVT may be at most a quarter of the cells of each level.
if {$share > $slvt_limit} {
  error [format "%s: SLVT share %.3f is above %.2f" $level $share $slvt_limit]
}

write_netlist $out
