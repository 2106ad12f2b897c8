# One tree. Three slices side by side across the lane.
set chains {}
foreach slice [slices $flops $scan_chain_count 0] {
  lappend chains [snake $slice 10.0 1]
}
