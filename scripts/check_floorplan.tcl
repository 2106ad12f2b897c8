source scripts/read_views.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# The core is the rows' outline, which the floorplan draws from its margins.
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc grow {rect margin} {
  lassign $rect x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
if {$level eq "ilu_top"} {
  # Partitions count as whole blocks here. The top's own cells must fit the
  # room left to them at no more than the target utilization.
  set free [expr {$core_area - $macro_area}]
  set pll [$block findInst u_pll]
  set pll_width [um [[$pll getBBox] getDX]]
  set pll_height [um [[$pll getBBox] getDY]]
  set halo_area [expr {($pll_width + $pll_halo) * ($pll_height + 2 * $pll_halo) - $pll_width * $pll_height}]
  set free [expr {$free - $halo_area}]
  set own [expr {$cell_area / $free}]
  result utilization [expr {$own <= $utilization}] \
    [format "top cells %.0f um2 in %.0f um2 of free core, %.1f%% (at most %.0f%%); cells and blocks over the core %.1f%%" \
      $cell_area $free [expr {100 * $own}] [expr {100 * $utilization}] [expr {100 * $used}]]
} else {
  result utilization [expr {abs($used - $utilization) <= $utilization_tolerance}] \
    [format "cells %.0f um2 and macros %.0f um2 over a core of %.0f um2: %.1f%% (target %.0f%% within %.0f)" \
      $cell_area $macro_area $core_area [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}

# MACROS
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  result "orientation $name" [expr {$orient in {R0 MY MX R180}}] $orient
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  set inside [expr {$x1 >= [$core xMin] && $y1 >= [$core yMin] && $x2 <= [$core xMax] && $y2 <= [$core yMax]}]
  result "inside core $name" [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[expr {$inside ? "inside" : "outside"}], [$inst getPlacementStatus]"
  foreach other $macros {
    if {$other ne $inst && [overlaps [box [$inst getBBox]] [box [$other getBBox]]]} {
      result "overlap $name" 0 [$other getName]
    }
  }
}

# Every SRAM pin edge faces logic or a channel: the strip in front of it
# holds no other macro and lies inside the core.
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![string match fake* $master]} {
    continue
  }
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  set depth [expr {round($pin_edge_channel * $dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set front [list [expr {$x1 - $depth}] $y1 $x1 $y2]
    set side west
  } else {
    set front [list $x2 $y1 [expr {$x2 + $depth}] $y2]
    set side east
  }
  set blocked {}
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [box [$other getBBox]]]} {
      lappend blocked [$other getName]
    }
  }
  lassign $front fx1 fy1 fx2 fy2
  set inside [expr {$fx1 >= [$core xMin] && $fx2 <= [$core xMax]}]
  result "pin edge [$inst getName]" [expr {[llength $blocked] == 0 && $inside}] \
    "pins $side, [expr {$inside ? "inside the core" : "outside the core"}], facing [expr {[llength $blocked] ? $blocked : "no macro"}]"
}

if {[info exists port_edge]} {
  set nearest 1e9
  foreach inst $macros {
    set bbox [$inst getBBox]
    switch $port_edge {
      right { set gap [um [expr {[$die xMax] - [$bbox xMax]}]] }
      left { set gap [um [expr {[$bbox xMin] - [$die xMin]}]] }
    }
    set nearest [expr {min($nearest, $gap)}]
  }
  result "port edge free of macros" [expr {$nearest >= $port_edge_clearance}] \
    [format "nearest macro %.1f um from the %s edge (at least %.1f)" $nearest $port_edge $port_edge_clearance]
}

if {$level eq "ilu_top"} {
  set hub [$block findInst u_dispatch]
  set hub_x [expr {([[$hub getBBox] xMin] + [[$hub getBBox] xMax]) / 2}]
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set lane [$block findInst $name]
    set lane_x [expr {([[$lane getBBox] xMin] + [[$lane getBBox] xMax]) / 2}]
    set faces [expr {[$lane getOrient] eq "R0" ? "east" : [$lane getOrient] eq "MY" ? "west" : "none"}]
    set wanted [expr {$lane_x < $hub_x ? "east" : "west"}]
    result "port edge $name" [expr {$faces eq $wanted}] "[$lane getOrient], port edge faces $faces, hub lies $wanted"
  }
}

# KEEP-OUTS
# No cell within a macro's halo. The PLL halo is wider, and no metal but the
# PLL's own may lie over it.
foreach inst $macros {
  set margin [expr {round(([[$inst getMaster] getName] eq "core_pll" ? $pll_halo : $macro_halo) * $dbu) - 1}]
  set zone [grow [box [$inst getBBox]] $margin]
  set intruders {}
  foreach cell $cells {
    if {[overlaps $zone [box [$cell getBBox]]]} {
      lappend intruders [$cell getName]
    }
  }
  result "halo [$inst getName]" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within [format %.2f [um [expr {$margin + 1}]]] um [lrange $intruders 0 4]"
}

if {$level eq "ilu_top"} {
  set pll [$block findInst u_pll]
  set body [box [$pll getBBox]]
  set shapes {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[overlaps $body [box $shape]]} {
          lappend shapes "[$net getName] [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[overlaps $body [box $shape]]} {
          lappend shapes "[$bterm getName] pin"
        }
      }
    }
  }
  result "no metal over the PLL" [expr {[llength $shapes] == 0}] "[llength $shapes] shapes [lrange $shapes 0 4]"

  set halo_rows 0
  set zone [grow $body [expr {round($pll_halo * $dbu) - 1}]]
  foreach row [$block getRows] {
    if {[overlaps $zone [box [$row getBBox]]]} {
      incr halo_rows
    }
  }
  result "no rows in the PLL halo" [expr {$halo_rows == 0}] "$halo_rows rows"

  set landings {}
  foreach name {VDD_PLL VSS_PLL} {
    set net [$block findNet $name]
    set joined [expr {$net ne "NULL"}]
    if {$joined} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] ne "u_pll"} {
          set joined 0
        }
      }
      set top 0
      foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
            set top 1
          }
        }
      }
      set joined [expr {$joined && $top && [$net getITermCount] == 1}]
    }
    result "PLL supply $name" $joined "joins only u_pll and reaches an M9 landing"
  }
}

# PINS
set die_box [box $die]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach rule $pin_sides {
    if {[string match [lindex $rule 0] $name]} {
      set wanted [lindex $rule 1]
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      lassign [box $shape] x1 y1 x2 y2
      lassign $die_box dx1 dy1 dx2 dy2
      set side [expr {$x1 == $dx1 ? "left" : $x2 == $dx2 ? "right" : $y1 == $dy1 ? "bottom" : $y2 == $dy2 ? "top" : "inside"}]
      set layer [[$shape getTechLayer] getName]
      dict incr pin_count $side
      if {$side ne $wanted} {
        lappend misplaced "$name $side (wanted $wanted)"
      }
      set level_number [[$shape getTechLayer] getRoutingLevel]
      if {$level_number < [[$tech findLayer $min_layer] getRoutingLevel] || $level_number > [[$tech findLayer $max_layer] getRoutingLevel]} {
        lappend off_layers "$name $layer"
      }
      if {$level eq "ilu_top" && $side eq "left" && [overlaps [list $x1 $y1 $x2 $y2] [list $dx1 [lindex $zone 1] [lindex $zone 2] [lindex $zone 3]]]} {
        lappend misplaced "$name faces the PLL"
      }
      if {$level eq "ilu_top" && $side in {top bottom} && ($x1 < [[$hub getBBox] xMin] || $x2 > [[$hub getBBox] xMax])} {
        lappend misplaced "$name $side beyond dispatch"
      }
    }
  }
}
if {![info exists misplaced]} {
  set misplaced {}
}
result "pin sides" [expr {[llength $misplaced] == 0}] "[dict get $pin_count] [llength $misplaced] misplaced [lrange $misplaced 0 5]"

# ROUTING LAYERS
if {![info exists off_layers]} {
  set off_layers {}
}
result "pin layers" [expr {[llength $off_layers] == 0}] "$min_layer to $max_layer, [llength $off_layers] off [lrange $off_layers 0 5]"

set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
result "routing layer setting" [expr {$limit_layer eq $max_layer}] "flow $max_layer, limits $limit_layer"
set supply_layers_found {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers_found [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        dict set supply_pin_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set highest [lindex [lsort -command {apply {{a b} {
  expr {[[[[ord::get_db] getTech] findLayer $a] getRoutingLevel] - [[[[ord::get_db] getTech] findLayer $b] getRoutingLevel]}
}}} [dict keys $supply_layers_found]] end]
if {$level eq "ilu_top"} {
  result "supply layers" [expr {$highest eq $limit_supply && [dict exists $supply_layers_found M8]}] \
    "grid on [lsort [dict keys $supply_layers_found]], limit $limit_supply"
} else {
  result "supply pins" [expr {[dict keys $supply_pin_layers] eq $supply_pin_layer && $highest eq $limit_supply}] \
    "pins on [dict keys $supply_pin_layers], grid up to $highest, limit $limit_supply"
}

# SCAN CHAINS
proc clock_root {net} {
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
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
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
  return loop
}

# Loads of a net, looking through buffers and inverters, the clock inverters
# (CKINV) included, which timing repair also puts on data nets.
proc sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] -1
  }
}

set lengths {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    result "chain $chain" 0 "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set trees {}
  set problems {}
  set last ""
  set previous_tree ""
  set latched 0
  while 1 {
    set next {}
    set ended 0
    foreach sink [sinks $net] {
      if {[string match "*dbBTerm*" $sink]} {
        if {[$sink getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      set pin [[$sink getMTerm] getName]
      set master [[[$sink getInst] getMaster] getName]
      if {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && [regexp {^DLL} $master])} {
        lappend next $sink
      }
    }
    if {$ended && [llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      lappend problems "[llength $next] scan loads after [expr {$last eq "" ? "scan_in" : $last}]"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[regexp {^DLL} [[$inst getMaster] getName]]} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} {
      lappend problems "$name is not a scan flop"
      break
    }
    if {[dict get $scan_flops $name] >= 0} {
      lappend problems "$name is on chain [dict get $scan_flops $name] already"
      break
    }
    dict set scan_flops $name $chain
    set tree [clock_root [[$inst findITerm CLK] getNet]]
    if {$previous_tree ne "" && $tree ne $previous_tree && !$latched} {
      lappend problems "$name changes tree with no lockup latch"
    }
    set previous_tree $tree
    dict set trees $tree 1
    set latched 0
    set last $name
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[string match $sync_first_stage $last]} {
    lappend problems "ends on $last"
  }
  lappend lengths $length
  result "chain $chain" [expr {[llength $problems] == 0 && $length > 0}] \
    "$length flops on [llength [dict keys $trees]] trees [lrange $problems 0 3]"
}

set loose {}
foreach name [dict keys $scan_flops] {
  if {[dict get $scan_flops $name] < 0} {
    lappend loose $name
  }
}
result "chain membership" [expr {[llength $loose] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $loose] on no chain [lrange $loose 0 4]"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result "chain balance" [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] "lengths $lengths"
}

if {$level eq "ilu_top"} {
  # Partition chains reach their own top pins.
  foreach {instance first count} {u_lane0 0 3 u_lane1 3 3 u_lane2 6 3 u_lane3 9 3 u_dispatch 12 2} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set chain [expr {$first + $bit}]
      set wanted "$instance/scan_in\[$bit\]"
      set found [lmap sink [sinks [[$block findBTerm "scan_in\[$chain\]"] getNet]] {
        expr {[string match "*dbITerm*" $sink] ? "[[$sink getInst] getName]/[[$sink getMTerm] getName]" : [$sink getName]}
      }]
      set out_net [[[$block findInst $instance] findITerm "scan_out\[$bit\]"] getNet]
      set reaches [expr {"scan_out\[$chain\]" in [lmap sink [sinks $out_net] {
        expr {[string match "*dbBTerm*" $sink] ? [$sink getName] : ""}
      }]}]
      result "chain $chain" [expr {$wanted in $found && $reaches}] "through $instance, scan_in to $found"
    }
  }
}

puts [expr {$failures == 0 ? "FLOORPLAN CHECK PASS" : "FLOORPLAN CHECK FAIL: $failures"}]
exit [expr {$failures == 0 ? 0 : 1}]
