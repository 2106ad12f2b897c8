source flow/setup.tcl
source flow/$level/routing.tcl
load_stage 2_place
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CLOCK WIRES
# The tree is estimated on M5, which has about a third of the resistance
# that the platform's clock figure assumes.
set_wire_rc -clock -layer $clock_layer

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net here and are hung on the
# register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# PORTS WITHOUT A BUFFER
# Port buffering ran before the scan chains were stitched, and it skips an
# input under case analysis, so scan_in and the top's scan_clk reach logic
# straight from their pins. Each such input gets its port buffer here.
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [regsub -all {[][]} [get_name $port] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name ${name}port_buffer -net_name ${name}port
    puts "Port buffer on [get_name $port]"
  }
}

# TREE
# Clock muxes stay where placement put them, beside their inputs. The tree
# builder would move them to the middle of their registers.
foreach name $held_clock_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew
foreach name $held_clock_cells {
  [$block findInst $name] setPlacementStatus PLACED
}

# LEAVES FOR THE SRAMS
# A leaf is a net into flop clock pins that reaches the SRAM's old clock net
# through buffers alone.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict set leaves [$net getName] [list $net [tree_root $net] $x $y]
    }
  }
}

foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 1e30
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [um $best_distance]]
}

# BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_constraints

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_stage

save_stage 3_cts
