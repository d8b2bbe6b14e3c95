# -----------------------------------------------------------------------------
# eco.tcl  Setup, hold and slew repair on the routed database
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/backend_setup.tcl
tree_built
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Sign-off's own SPEF files are read when given, else those of the routing
# stage. Extraction in this session would drop the router's patches from the
# database that is written below.
dict for {corner tag} $corner_tags {
  if {$::env(ECO_SPEF_DIR) ne ""} {
    set spef [glob $::env(ECO_SPEF_DIR)/*${tag}*.spef]
  } else {
    set spef $::env(BACKEND_BUILD)/5_route.spef
  }
  read_spef -corner $corner $spef
}
report_stage 5_3_eco_before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_electrical
allow_slvt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
lvt_only

# Cells present before stay where they are unless resized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of every net on a new, resized or moved cell are rebuilt.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "ECO nets rerouted: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
if {![design_is_routed]} { error "unrouted nets remain after the ECO" }
write_db $build/5_3_eco.odb

# -----------------------------------------------------------------------------
# Extracted timing after the ECO
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BACKEND_BUILD)/5_3_eco.spef
dict for {corner tag} $corner_tags {
  read_spef -corner $corner $::env(BACKEND_BUILD)/5_3_eco.spef
}
report_stage 5_3_eco
