# -----------------------------------------------------------------------------
# backend_setup.tcl  Views, parasitics and constraints of back-end stages
# -----------------------------------------------------------------------------
set_thread_count $::env(THREADS)

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set flow_dir  $::env(FLOW_DIR)
set build     $::env(FLOW_BUILD)
set reports   $::env(BACKEND_BUILD)/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Database and timing views
# -----------------------------------------------------------------------------
read_db $::env(STAGE_INPUT)

if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  # Views are written with one corner loaded. With both, the fast view takes
  # the slow clock-to-output.
  set corner_tags [dict create $::env(VIEW_CORNER) [dict get {slow SS fast FF} $::env(VIEW_CORNER)]]
  source $platform/liberty_suppressions.tcl
  define_corners $::env(VIEW_CORNER)
} else {
  set corner_tags [dict create slow SS fast FF]
  source $flow_dir/scripts/libraries.tcl
}

proc corner_libraries {tag vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    # Constraint sessions of the views read the clock gates without the SE
    # condition, which would leave the gated registers unclocked in shift.
    if {[info exists ::env(VIEW_SEQ_DIR)]} {
      lappend files $::env(VIEW_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    } else {
      lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
  }
  return $files
}

# SLVT views for timing repair
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set loaded_vts [expr {[llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_L]] ? {SLVT} : {LVT SLVT}}]
dict for {corner tag} $corner_tags {
  foreach file [corner_libraries $tag $loaded_vts] {
    read_liberty -corner $corner $file
  }
  if {![llength [get_lib_cells -quiet */fakeram_256x64]]} {
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  }
}

# -----------------------------------------------------------------------------
# Parasitic estimates
# -----------------------------------------------------------------------------
source $flow_dir/scripts/wire_rc.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
set base_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}
proc lvt_only {} {
  global base_dont_use
  set_dont_use [concat $base_dont_use {*_ASAP7_75t_SL}]
}
proc allow_slvt {} {
  global base_dont_use
  unset_dont_use {*_ASAP7_75t_SL}
  set_dont_use $base_dont_use
}

# Hold repair may use the LVT delay cells, which the platform bars with the
# other xp67 cells. One delay cell replaces two or three buffers on a
# scan shift path.
proc hold_cells {} {
  lvt_only
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
}
lvt_only

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The functional constraints leave scan_en free in the flow and time it at the
# shift period, so shift and capture paths are repaired along with functional
# ones. The grade's file gives the core clock period that they take.
set grade_sdc $::env(GRADE_SDC)
set func_sdc  $::env(FUNC_SDC)

proc read_constraints {} {
  global grade_sdc func_sdc
  read_sdc $grade_sdc
  read_sdc $func_sdc
}

# The functional constraints hold test_mode at 0, and repair_design skips a
# net under case analysis. The case is lifted for electrical repair only, so
# the long test_mode net to the banks and reset synchronizers gets buffers
# while timing repair still sees the functional mode.
proc repair_electrical {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT) -cap_margin $::env(CAP_MARGIN_PERCENT)
  set_case_analysis 0 [get_ports test_mode]
}

proc tree_built {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Cells with supply pins only (fill, taps, decap) stay out of netlists.
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend names [$master getName] }
    }
  }
  return $names
}

# Cells whose outputs reach nothing are removed, with their nets. Such a net
# can carry a port's name (a tie left behind on scan_out), and a netlist
# written from the database then drives that port twice.
proc remove_dangling_cells {} {
  set block [ord::get_db_block]
  set removed {}
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
          set loaded 1
        }
      }
      if {$outputs && !$loaded} { lappend found $inst }
    }
    if {![llength $found]} break
    foreach inst $found {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
      lappend removed "[$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
      }
    }
  }
  puts "Removed [llength $removed] cells that drive nothing: [lrange $removed 0 19]"

  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      error "net [$net getName] carries the name of a port it is not on"
    }
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# One line per scene: worst setup and hold slack and their totals, in ps.
proc report_stage {stage} {
  global reports build
  set summary [open $reports/${stage}_slack.txt w]
  puts $summary [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach name [sta::scenes] {
    set setup [sta::worst_slack_scene $name max]
    set hold  [sta::worst_slack_scene $name min]
    set setup_tns [sta::total_negative_slack_scene_cmd $name max]
    set hold_tns  [sta::total_negative_slack_scene_cmd $name min]
    puts $summary [format "%-12s %10.1f %12.1f %10.1f %12.1f" $name \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] \
      [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
  }
  close $summary
  puts [exec cat $reports/${stage}_slack.txt]

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    > $reports/${stage}_hold.rpt
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 > $reports/${stage}_setup_registers.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_drv.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
  tee -file $reports/${stage}_area.rpt report_design_area
  report_cell_usage -file $reports/${stage}_cells.rpt
}
