# -----------------------------------------------------------------------------
# route_setup.tcl  Global router layers and clock net rules
# -----------------------------------------------------------------------------
# The front end's obstructions on the reserved M7 tracks lower that layer's
# capacity, so the router never plans through them. Above M4 few pins need
# vias, and M6 is the only horizontal layer over the banks, so the upper
# layers keep more of their tracks.
set_global_routing_layer_adjustment M2-M4 $::env(GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M5-M7 $::env(GRT_UPPER_ADJUSTMENT)

# The tree builder gives its upper nets double spacing. Where the overflow
# stays, the router drops those rules one net at a time and reroutes from
# the start each time, so they are taken off before routing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Clock nets without their spacing rule: $ndr_nets"
