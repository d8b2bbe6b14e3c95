# -----------------------------------------------------------------------------
# view_wrapper.tcl  Timing model of the macro in a wrapper
# -----------------------------------------------------------------------------

namespace eval view_wrapper {
  variable skipped {}
  variable moved {}
}

# Constraints that name cells inside the block find nothing in the wrapper,
# so a command whose object list comes out empty is left out and listed. An
# exception with an empty -from, -to or -through would otherwise widen to
# every path, and a derate to the whole wrapper.
# An exception from ports to cells inside the block is kept instead, with
# the macro's pins of those ports as its -to, because every path from such a
# port ends at the macro pin of the same name. It then covers the same paths
# as in the block only while those ports reach no other endpoint there, as
# for the reset ports, which reach only the reset synchronizers with test_mode
# at 0.
proc view_wrapper::inside_block {command args} {
  set to [lsearch -exact $args -to]
  set from [lsearch -exact $args -from]
  if {$command in {set_max_delay set_false_path} && $to >= 0 && ![llength [lindex $args $to+1]]
      && $from >= 0 && [llength [lindex $args $from+1]]} {
    set pins {}
    foreach object [lindex $args $from+1] {
      if {[sta::object_type $object] ne "Port"} {
        set pins {}
        break
      }
      lappend pins u_macro/[get_full_name $object]
    }
    if {[llength $pins]} {
      lset args $to+1 [get_pins $pins]
      lappend view_wrapper::moved "[dict get [info frame -1] cmd]\n    -to [join $pins]"
      uplevel 1 [linsert $args 0 ::view_wrapper::real_$command]
      return
    }
  }

  set empty [expr {[llength $args] && [lindex $args end] eq ""}]
  foreach key {-from -to -through} {
    set at [lsearch -exact $args $key]
    if {$at >= 0 && ![llength [lindex $args $at+1]]} { set empty 1 }
  }
  if {$empty} {
    lappend view_wrapper::skipped [dict get [info frame -1] cmd]
    return
  }
  uplevel 1 [linsert $args 0 ::view_wrapper::real_$command]
}


# Reads the late and early models in a wrapper with the ports of the
# hand-off netlist and the functional constraints of the corner.
proc view_wrapper::load {views corner late early work} {
  set tag     [dict get {slow SS fast FF} $corner]
  set top     hillstar_mxu
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

  # ---------------------------------------------------------------------------
  # Wrapper with the macro by its model
  # ---------------------------------------------------------------------------
  # The port declarations are taken from the hand-off netlist.
  set in [open $views/$top.v]
  set declarations {}
  set names {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*);\s*$} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $in
  if {![llength $names]} { error "$views/$top.v declares no port" }

  file mkdir $work
  set wrapper $work/wrapper_$corner.v
  set out [open $wrapper w]
  puts $out "module ${top}_wrapper ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  $top u_macro ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
  puts $out "endmodule"
  close $out

  read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
  read_liberty -max $late
  read_liberty -min $early
  read_verilog $wrapper
  link_design ${top}_wrapper
  if {[[lindex [get_cells u_macro] 0] liberty_cell] eq "NULL"} { error "u_macro has no timing model" }

  # ---------------------------------------------------------------------------
  # Port budgets of the functional constraints
  # ---------------------------------------------------------------------------
  variable skipped {}
  variable moved {}
  set wrapped {set_disable_timing set_timing_derate set_max_delay set_false_path}
  foreach command $wrapped {
    rename ::$command ::view_wrapper::real_$command
    interp alias {} ::$command {} ::view_wrapper::inside_block $command
  }
  set failed [catch {view_ports::source_sdc $views/func_$corner.sdc} message options]
  foreach command $wrapped {
    interp alias {} ::$command {}
    rename ::view_wrapper::real_$command ::$command
  }
  if {$failed} { return -options $options $message }
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

}
