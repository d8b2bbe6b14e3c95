# -----------------------------------------------------------------------------
# open_stage.tcl  Database, views and constraints for a stage
# -----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
read_db $::env(FLOW_BUILD)/$stage_input
source $::env(FLOW_DIR)/scripts/libraries.tcl

# A constraint pattern that matches nothing stops the stage
proc strict_query {command args} {
  set found [uplevel 1 [list ::loose_$command {*}$args]]
  if {"-quiet" in $args} {
    return $found
  }
  set options [lrange $args 0 end-1]
  if {[llength $args] && ![string match -* [lindex $args end]]
      && "-of_objects" ni $options && "-filter" ni $options} {
    foreach pattern [lindex $args end] {
      if {![llength [uplevel 1 [list ::loose_$command {*}$options $pattern]]]} {
        error "constraint matches nothing: $command $pattern"
      }
    }
  } elseif {![llength $found]} {
    error "constraint matches nothing: $command $args"
  }
  return $found
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::loose_$command
  interp alias {} ::$command {} strict_query $command
}
read_sdc $::env(GRADE_SDC)
read_sdc $::env(FLOW_SDC)
foreach command $queries {
  interp alias {} ::$command {}
  rename ::loose_$command ::$command
}

# Wire parasitics, cells kept out of repair, routing layers
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
