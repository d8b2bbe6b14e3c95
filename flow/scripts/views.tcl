# -----------------------------------------------------------------------------
# views.tcl  Abstract, timing model, netlist and parasitics
# -----------------------------------------------------------------------------
# A driving cell on the clock port would go into every arc of the model, so
# the constraints are read without any.
rename set_driving_cell driving_cell_not_in_views
proc set_driving_cell {args} {}

source $::env(FLOW_DIR)/scripts/backend_setup.tcl
set views  $::env(VIEWS_BUILD)
set corner $::env(VIEW_CORNER)
set top    [[ord::get_db_block] getName]
file mkdir $views

# -----------------------------------------------------------------------------
# Functional constraints on the extracted layout
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BACKEND_BUILD)/views_$corner.spef
read_spef $::env(BACKEND_BUILD)/views_$corner.spef

# -----------------------------------------------------------------------------
# Timing model of this corner
# -----------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# -----------------------------------------------------------------------------
# Corner-free views
# -----------------------------------------------------------------------------
if {$::env(VIEW_EXTRAS)} {
  write_verilog -remove_cells [physical_only_masters] $views/$top.v
  file copy -force $::env(BACKEND_BUILD)/views_$corner.spef $views/$top.spef
}

# -----------------------------------------------------------------------------
# Abstract with the reserved tracks open
# -----------------------------------------------------------------------------
# The bloated abstract blocks every occupied layer over the whole die. Its
# reserved layer is blocked instead by strips between the reserved tracks, so
# that each track stays open to the SoC router by the layer's width and
# spacing.
if {$::env(VIEW_EXTRAS)} {
  set settings {}
  set settings_file [open $flow_dir/settings]
  foreach line [split [read $settings_file] \n] {
    if {[regexp {^\s*([A-Z_][A-Z0-9_]*)\s*=\s*(\S+)} $line -> key value]} { dict set settings $key $value }
  }
  close $settings_file

  set dbu          [[ord::get_db_tech] getDbUnitsPerMicron]
  set die          [[ord::get_db_block] getDieArea]
  set layer        [[ord::get_db_tech] findLayer [dict get $settings RESERVED_LAYER]]
  set track_pitch  [expr {round([dict get $settings RESERVED_PITCH_UM] * $dbu) * [dict get $settings RESERVED_EVERY]}]
  set keep_out     [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set centre       [expr {[$die xMin] + round([dict get $settings RESERVED_OFFSET_UM] * $dbu)}]
  set left         [$die xMin]
  set strips       [list "    LAYER [$layer getName] ;"]
  while {$left < [$die xMax]} {
    set right [expr {min($centre - $keep_out, [$die xMax])}]
    if {$right > $left} {
      lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {($left - [$die xMin]) / double($dbu)}] 0.0 \
        [expr {($right - [$die xMin]) / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    }
    set left [expr {$centre + $keep_out}]
    incr centre $track_pitch
  }

  write_abstract_lef -bloat_occupied_layers $::env(BACKEND_BUILD)/views_bloated.lef
  set bloated [open $::env(BACKEND_BUILD)/views_bloated.lef]
  set abstract [open $views/$top.lef w]
  set section ""
  set skip 0
  foreach line [split [string trimright [read $bloated]] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set section OBS }
    if {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set skip [expr {$name eq [$layer getName]}] }
    if {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
      puts $abstract [join $strips \n]
      set section ""
      set skip 0
    }
    if {!$skip} { puts $abstract $line }
  }
  close $bloated
  close $abstract
  puts "[expr {[llength $strips] - 1}] [$layer getName] obstruction strips between the reserved tracks"
}
