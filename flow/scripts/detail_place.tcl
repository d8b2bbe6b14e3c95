# -----------------------------------------------------------------------------
# detail_place.tcl  Port buffers, electrical repair and legal placement
# -----------------------------------------------------------------------------
set stage_input gates.odb
source $::env(FLOW_DIR)/scripts/open_stage.tcl
set build $::env(FLOW_BUILD)

# Every endpoint constrained, the scan inputs included
check_setup -verbose > $build/place_setup.rpt
set channel [open $build/place_setup.rpt]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  error "check_setup: [lindex [split $findings "\n"] 0] (see $build/place_setup.rpt)"
}

# Banks stay where the floorplan put them, upright or mirrored
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "LOCKED" || [$inst getOrient] ni {R0 MX MY R180}} {
    error "illegal bank placement: [$inst getName] [$inst getPlacementStatus] [$inst getOrient]"
  }
}

# The unit regions steer global placement only. Kept, they would bar repair
# and clock buffers, which belong to no group, from the regions' area.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Electrical repair on placement parasitics
estimate_parasitics -placement
buffer_ports -inputs -outputs

# test_mode is held at 0 by case analysis, which repair_design skips. The
# case is lifted for electrical repair only.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT) -cap_margin $::env(CAP_MARGIN_PERCENT)
set_case_analysis 0 [get_ports test_mode]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of every cell, new buffers included. check_power_grid follows
# shapes only, so the pins' nets are checked here as well.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/place.odb
write_def $build/place.def

# -----------------------------------------------------------------------------
# Placed timing
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set timing $build/place_timing.rpt
report_tns -digits 1 > $timing
report_wns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
