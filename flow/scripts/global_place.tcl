# -----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# -----------------------------------------------------------------------------
set stage_input guided.odb
source $::env(FLOW_DIR)/scripts/open_stage.tcl

# Every endpoint constrained, apart from scan inputs that are stitched next
set report $::env(FLOW_BUILD)/global_place_setup.rpt
check_setup -verbose > $report
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} continue
  if {[regexp {/SI$} $line] || [string trim $line] eq ""} continue
  error "check_setup: $line (see $report)"
}
close $channel

# Timing weights only. The netlist stays as synthesized, so the wide nets
# get their buffer trees after stitching.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

write_db $::env(FLOW_BUILD)/global_place.odb
