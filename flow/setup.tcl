set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source flow/$level/settings.tcl

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}

# LIBERTY
# Placement reads the slow corner alone. Later stages may name several corners,
# and the macro views, which are typical only, stand in each of them. The
# partitions' and the PLL's views are named by their slow file.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
set several [expr {[llength $corners] > 1}]
if {$several} {
  define_corners {*}$corners
}
set corner_files {}
foreach corner $corners {
  set kit [string toupper $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$date.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach lib $::env(EXTRA_LIBS) {
    lappend files [regsub {_ss\.lib$} $lib _$corner.lib]
  }
  foreach file $files {
    read_liberty {*}[expr {$several ? [list -corner $corner] : {}}] $file
  }
  dict set corner_files $corner $files
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# From the tree on, scan_en is left free, so that the shift paths get hold
# repair in the same session as the functional ones.
proc free_scan_enable {} {
  set port [get_ports -quiet scan_en]
  if {[llength $port] > 0} {
    unset_case_analysis $port
  }
}

# Once the tree stands, the SDC is read with ::clock_tree_built set, so that
# the port budgets count from the registers' mean clock arrival. Where
# SHIFT_SDC (and CAPTURE_SDC) are given, those test modes are timed beside
# the functional one, at the same corners, so that repairs see every mode.
set scenes $corners
proc read_constraints {} {
  global corners corner_files scenes
  if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    read_sdc $::env(SDC)
    return
  }
  set test_modes {}
  foreach {mode variable} {shift SHIFT_SDC capture CAPTURE_SDC} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend test_modes $mode $::env($variable)
    }
  }
  if {[llength $test_modes] == 0} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    free_scan_enable
    return
  }
  read_sdc -mode func $::env(SDC)
  set_propagated_clock [all_clocks]
  free_scan_enable

  # A mode's scenes must exist before its SDC is read, or its port budgets
  # find no clock arrival to count from.
  set scenes $corners
  foreach {mode sdc} $test_modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_files $corner]
      lappend scenes ${mode}_$corner
    }
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc load_stage {name} {
  global build noise_repair
  read_db $build/$name.odb
  read_constraints
  # The database keeps the aim; the partitions' views are written without it,
  # as sign-off reads them.
  if {[info exists ::plain_timing] && $::plain_timing} {
    clear_coupling_aim
  } else {
    set_coupling_aim
  }
  if {[info exists noise_repair]} {
    set_noise_repair $noise_repair
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# STEPS THAT DIFFER BETWEEN TOOLS
# These plain versions stand unless LAYOUT_HOOKS names a file that replaces them.
proc build_clock_tree {buffers root_buffer max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer
}

proc extract_for_timing {rules corners} {
  global build
  extract_parasitics -ext_model_file $rules
  write_spef $build/extracted.spef
  foreach corner $corners {
    read_spef -corner $corner $build/extracted.spef
  }
}

# Repairs buffer a net for the limits that the constraints and the libraries
# set: slew, load, fanout and timing. Where a router also buffers nets against
# coupling from their neighbours, which no limit here asks for, a level's
# settings can turn that off (noise_repair 0). OpenROAD's repairs do no such
# buffering, so its plain version does nothing.
proc set_noise_repair {on} {
}

# Where the router has a model of a sign-off with coupling between
# neighbouring wires, every stage sets it after the constraints, so that
# placement, the clock tree, the repairs and routing see coupling. OpenROAD
# has no such model, so its plain version does nothing.
proc set_coupling_aim {} {
}

proc clear_coupling_aim {} {
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc report_stage {} {
  global scenes
  foreach scene $scenes {
    puts "Scene $scene"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_design_area
}

# The arithmetic's paths (the lane's multiply-subtract and merge, dispatch's
# reciprocal) are repaired to a larger setup margin than the rest, since the
# coupling model is less exact on multipliers: their registers' clock pins get
# the SDC's setup uncertainty and the extra margin. The constraints that
# sign-off reads are unchanged.
proc add_arithmetic_setup_margin {cells uncertainty} {
  set pins {}
  foreach pattern $cells {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == CLK"] {
      lappend pins $pin
    }
  }
  if {[llength $pins] > 0} {
    set_clock_uncertainty -setup $uncertainty $pins
  }
  puts "Arithmetic setup margin on [llength $pins] register clock pins"
}

# Registers whose hold the flat run reads tighter than the level's own
# timing get more hold uncertainty at their clock pins while the flow
# repairs, from the level's settings (hold_margin_cells). The constraints
# that sign-off reads are unchanged.
# A level may also name input ports (hold_margin_ports) that the flat run
# reads arriving earlier than the level's budgets say: while the flow
# repairs, their minimum input delay is taken hold_margin_port_early ps
# before the committed budget's reference, so that only the paths from those
# ports are padded.
proc add_register_hold_margin {cells uncertainty} {
  set pins {}
  foreach pattern $cells {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == CLK"] {
      lappend pins $pin
    }
  }
  if {[info exists ::hold_margin_ports] && [llength $::hold_margin_ports] > 0} {
    set ports [get_ports $::hold_margin_ports]
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::hold_margin_port_early}] $ports
    puts "Port hold margin of $::hold_margin_port_early ps on [llength $ports] input ports"
  }
  if {[llength $pins] > 0} {
    set_clock_uncertainty -hold $uncertainty $pins
  }
  puts "Register hold margin on [llength $pins] register clock pins"
}

# The SRAM and register file views are typical only, so their clock pins get
# more hold uncertainty than the flops while the flow repairs hold.
proc add_sram_hold_margin {uncertainty} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fake* [[$inst getMaster] getName]]} {
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name =~ *clk"] {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] > 0} {
    set_clock_uncertainty -hold $uncertainty $pins
  }
}
