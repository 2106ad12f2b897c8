source flow/setup.tcl
load_stage 2_global_place

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK TREES
# A flop's tree is the first driver up its clock net that is not a buffer,
# an inverter or a clock gate: a port, the PLL output or a clock mux.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] not traced"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict lappend trees [clock_root [$inst findITerm CLK]] $inst
  }
}
foreach root [dict keys $trees] {
  puts "Clock tree $root: [llength [dict get $trees $root]] scan flops"
}

# ORDER
# Chains take equal shares of flops, and each chain snakes through its share
# in bands, so that no hop is long.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

proc snake {insts band axis} {
  set keyed {}
  foreach inst $insts {
    set position [location $inst]
    set row [expr {int([lindex $position $axis] / $band)}]
    set along [lindex $position [expr {1 - $axis}]]
    lappend keyed [list $row [expr {$row % 2 ? -$along : $along}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

proc slices {insts count axis} {
  set keyed [lmap inst $insts {list [lindex [location $inst] $axis] $inst}]
  set keyed [lsort -real -index 0 $keyed]
  set total [llength $keyed]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend result [lmap item [lrange $keyed $first $last] {lindex $item 1}]
  }
  return $result
}

source flow/$level/scan_chains.tcl

# STITCH
# The scan flops have only QN, so every hop inverts. A lockup latch, clocked
# by the tree that launches, stands wherever a chain passes to another tree.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set lockups 0
set report [open $build/scan_chains.txt w]
set chain $scan_first_chain
foreach members $chains {
  # Never end a chain on the first stage of a synchronizer.
  while {[string match $sync_first_stage [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_tree ""
  set previous_clock NULL
  set previous_inst NULL
  foreach inst $members {
    set tree [clock_root [$inst findITerm CLK]]
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set latch_out [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $latch_out
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $report "chain $chain lockup [$latch getName] $previous_tree -> $tree"
      set previous $latch_out
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
    set previous_tree $tree
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_inst $inst
  }

  # The scan output leaves its tie cell for a port buffer behind the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $buffered
  $port connect $buffered
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core_box [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core_box xMin]), [$core_box xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$old ne "NULL" && [$old getITermCount] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  puts "Chain $chain: [llength $members] flops"
  incr chain
}
close $report
puts "Lockup latches: $lockups"

# The new cells' supply pins join the grid by the stored rules
global_connect

save_stage 2_scan_stitch
