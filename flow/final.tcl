source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_fill

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/final.def
write_verilog $build/final.v

# TIMING ON EXTRACTED WIRES
extract_for_timing $platform/rcx_patterns.rules $corners
report_stage
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
