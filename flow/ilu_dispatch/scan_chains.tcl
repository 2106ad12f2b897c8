# One tree. Two slices, west and east of the queue SRAMs.
set chains {}
foreach slice [slices $flops $scan_chain_count 0] {
  lappend chains [snake $slice 10.0 1]
}
