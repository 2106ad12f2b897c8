source scripts/read_views.tcl

# The display settings need a window, so the supply wiring is dropped from
# this session instead, to let the cells show.
if {![info exists ::env(SHOW_GRID)]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
    }
  }
}
if {[info exists ::env(AREA)]} {
  save_image -resolution $::env(RESOLUTION) -area $::env(AREA) $::env(IMAGE)
} else {
  save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
}
