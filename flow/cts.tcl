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

# Each SRAM gets a leaf buffer of its own, a twin of the nearest leaf's
# driver on that driver's input net, so that the SRAM stands at the flops'
# depth of the tree without loading a flop leaf: hung on a leaf, two 25 fF
# register-file clock pins at the end of a long wire slowed that leaf's edges
# to twice the clock slew limit.
set sram_groups {}
foreach {iterm root} $sram_clocks {
  dict lappend sram_groups [[$iterm getInst] getName]/$root $iterm
}
set dbu [$block getDbUnitsPerMicron]
dict for {key iterms} $sram_groups {
  lassign [split $key /] inst_name root
  set iterm [lindex $iterms 0]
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
    error "no leaf of $root for $inst_name"
  }
  set driver NULL
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  set parent [[$driver findITerm A] getNet]

  # The buffer stands just outside the SRAM's pin edge.
  set macro [[$iterm getInst] getBBox]
  set gap [expr {round(2.0 * $dbu)}]
  if {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax])} {
    set buffer_x [expr {[$macro xMin] - $gap - round(1.0 * $dbu)}]
  } else {
    set buffer_x [expr {[$macro xMax] + $gap}]
  }
  set name [regsub -all {[^A-Za-z0-9_]} $inst_name _]
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $iterms {
    $pin connect $net
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s on its own %s from %s, the leaf %s being %.1f um away" $inst_name \
    [[$driver getMaster] getName] [$parent getName] [$best getName] [um $best_distance]]
}
global_connect

# FORWARDED CLOCKS
# A clock that leaves the level as an output port is a data-free copy of the
# tree, which the neighbour compares with the stream registers' mean arrival.
# The tree builder hangs the port's buffers on a leaf like a register, which
# puts the port a leaf buffer and more behind the registers. For each port
# named in forwarded_clock_taps, the first cell on the way back from the port
# that the tree did not build is moved up the given number of tree levels.
if {[info exists forwarded_clock_taps]} {
  dict for {port levels} $forwarded_clock_taps {
    set net [[$block findBTerm $port] getNet]
    set cell NULL
    for {set depth 0} {$depth < 8 && ![string match clknet_* [$net getName]]} {incr depth} {
      set cell NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set cell [$iterm getInst]
        }
      }
      if {$cell eq "NULL"} {
        error "forwarded clock $port: no driver on [$net getName]"
      }
      set net [[$cell findITerm A] getNet]
    }
    if {$cell eq "NULL" || ![string match clknet_* [$net getName]]} {
      error "forwarded clock $port: no tree net within eight cells"
    }
    set tap $net
    for {set level 0} {$level < $levels} {incr level} {
      set tree_buffer NULL
      foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} {
          set tree_buffer [$iterm getInst]
        }
      }
      if {$tree_buffer eq "NULL" || ![string match clkbuf_* [$tree_buffer getName]]} {
        error "forwarded clock $port: [$tap getName] is not driven by a tree buffer"
      }
      set tap [[$tree_buffer findITerm A] getNet]
    }
    [$cell findITerm A] connect $tap
    puts "Forwarded clock $port: [$cell getName] moved from [$net getName] to [$tap getName], $levels tree levels up"
  }
}

# SCAN ORDER BY LEAF
# A shift hop between two leaves keeps only the common part of the two clock
# paths, so the early and late derates on the rest count against its hold
# check, and the leaves' skew with them. Each chain therefore takes the flops
# of one leaf in a row: a chain keeps its flops and its snake, and its leaves
# follow in the order of their flops' mean place in it. Lockup latches split a
# chain into parts that are reordered alone, so every hop stays on one tree.
proc scan_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port $net]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$inversions % 2 == 0 && [regexp {^SDF} $master]} {
      return [list flop $inst]
    }
    if {$inversions % 2 == 0 && [regexp {^(DLL|DHL)} $master]} {
      return [list latch $inst]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none $net]
}

set scan_parts {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set sink NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  set part {}
  set part_sink $sink
  while {$sink ne "NULL"} {
    lassign [scan_source $sink] kind found
    if {$kind eq "flop"} {
      set part [linsert $part 0 $found]
      set sink [$found findITerm SI]
      continue
    }
    if {[llength $part] > 0} {
      lappend scan_parts [list $part $part_sink]
    }
    set part {}
    set sink [expr {$kind eq "latch" ? [$found findITerm D] : "NULL"}]
    set part_sink $sink
  }
}

set scan_dropped {}
set leaf_hops 0
foreach item $scan_parts {
  lassign $item members part_sink
  set first_source [[[lindex $members 0] findITerm SI] getNet]
  set leaf_rank {}
  set index 0
  foreach inst $members {
    dict lappend leaf_rank [[[$inst findITerm CLK] getNet] getName] $index
    incr index
  }
  set keyed {}
  set index 0
  foreach inst $members {
    set indices [dict get $leaf_rank [[[$inst findITerm CLK] getNet] getName]]
    set mean [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]
    lappend keyed [list $mean $index $inst]
    incr index
  }
  set order [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  while {[string match $sync_first_stage [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # The part's scan output moves to its new last flop.
  set new_last [lindex $order end]
  if {$new_last ne [lindex $members end]} {
    lappend scan_dropped [$part_sink getNet]
    $part_sink disconnect
    $part_sink connect [[$new_last findITerm QN] getNet]
  }
  set previous $first_source
  set previous_leaf ""
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      lappend scan_dropped $old
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_hops
    }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
  }
}

# Repeaters left without loads by the new order go.
set cleared 0
while {[llength $scan_dropped] > 0} {
  set next {}
  foreach net [lsort -unique $scan_dropped] {
    if {[$net getITermCount] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend next $input
    incr cleared
  }
  set scan_dropped $next
}
puts "Scan order by leaf: [llength $scan_parts] chain parts, $leaf_hops hops between leaves, $cleared repeaters removed"

# TEST-MODE CLOCK DELAY
# In shift and capture, scan_clk reaches the registers of some domains
# through their clock muxes and short trees, and the core's through the PLL's
# bypass and the core tree, far later. Where the settings give
# test_clock_delay {pins buffer count}, a chain of count clock buffers is put
# on scan_clk ahead of those mux pins, which the functional mode does not
# select, so that their registers are clocked nearer the core's in the test
# modes alone.
if {[info exists test_clock_delay]} {
  lassign $test_clock_delay pins buffer count
  set mux [$block findInst [get_full_name [get_cells -of_objects [get_pins [lindex $pins 0]]]]]
  set location [list [um [[$mux getBBox] xMin]] [um [[$mux getBBox] yMin]]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $pins] -load_pins_on_diff_nets \
      -location $location -buffer_name test_clock_delay -net_name test_clock_delay
  }
  foreach inst [$block getInsts] {
    if {[string match test_clock_delay* [$inst getName]]} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
  puts "Test-mode clock delay: $count $buffer ahead of [join $pins {, }]"
}

# BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_constraints
set_coupling_aim

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_stage

save_stage 3_cts
