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

# The router's model of a sign-off with coupling between neighbouring wires:
# set_signoff_aim at its default coupling factor (2), so that placement, the
# clock tree, the repairs and routing time late edges pushed and early edges
# hastened by the neighbours whose timing windows meet them. Of its parts,
# three are turned off and one is kept off:
#   -bare_ports 0    sign-off asks for a buffer at every switching port, and
#                    the aim would leave the ports that the constraints
#                    describe bare
#   -follow_tree 0   the committed constraints count the port budgets from
#   -port_growth 0   the registers' mean clock arrival with fixed delays; the
#                    aim's virtual clocks that follow the tree, and port delays
#                    that grow with a missed clock, would time the ports
#                    against budgets that sign-off does not read
#   -tight_blocks 0  cells keep the macro halos of the floorplan, which the
#                    placement checks hold
# The rest (even trees, narrow misses, block copies, clock power, timecheck
# fences, noise cures, crosstalk and fitted terms) go by the aim.
proc set_coupling_aim {} {
  set_signoff_aim -coupling 2
  set_signoff_parts -bare_ports 0 -follow_tree 0 -port_growth 0 -tight_blocks 0
}

proc clear_coupling_aim {} {
  set_signoff_aim -off
  set_signoff_parts -reset
}
