# The tree builder takes skew and slew limits of its own and builds from
# buffers alone, so that the SRAM leaves can be traced back to the root.
proc build_clock_tree {buffers root_buffer max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
    -no_inverters -max_skew $max_skew -max_slew $max_slew
}

# Extraction hands its result to the timer directly.
proc extract_for_timing {rules corners} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Buffering against coupling from neighbouring wires, which the repairs do
# for nets into or over hardened blocks unless told otherwise.
proc set_noise_repair {on} {
  set_signoff_parts -noise_cures $on
}
