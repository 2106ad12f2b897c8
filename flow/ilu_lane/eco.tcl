# The lane's ECO round. Each register file's own leaf buffer stands in the
# pin channel at the file's edge, whose rows are fed from one strap, and as a
# BUFx12f it dropped 0.52% there against the 0.5% limit; a BUFx6f drives the
# file's two clock pins well within the clock slew limit and draws less. The
# round then repairs as the others do: slew and load limits, setup, then hold.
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
