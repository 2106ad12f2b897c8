source flow/setup.tcl
load_stage 1_power_grid

# The kit's scan flops keep the plain flop's clock edge, drive and QN output,
# so each plain flop is replaced in place. Flops with an asynchronous reset have
# no scan twin and stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x\d+_} $name]} {
    [$inst findITerm SE] connect $scan_enable
    incr swapped
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)(x\d+)_(ASAP7_75t_\w+)$} $name -> edge inverted drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  if {$inverted ne "N"} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
  set old_name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_$vt] ${old_name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $old_name
  incr swapped
}
puts "Scan flops: $swapped"
puts "Registers left off the chains: [llength $kept]"
foreach name [lsort $kept] {
  puts "  $name"
}

# The new cells' supply pins join the grid by the stored rules
global_connect

save_stage 1_scan_swap
