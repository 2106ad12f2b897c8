# Supply pins are the M5 straps, which the top reaches from M8 by via stacks.
set grid_pin_layers M5

proc add_upper_grid {} {}
proc add_block_grids {} {}
proc finish_grid {} {}
