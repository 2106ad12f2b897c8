source flow/setup.tcl
load_stage 2_scan_stitch
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# REPAIR
# The scan enable reaches every flop and gets its buffer tree from the fanout limit.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# LEGALIZE
# Partial blockages only steer global placement, and the taps under them
# would fail the placement check.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 2_place
