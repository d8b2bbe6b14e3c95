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
set_global_routing_layer_adjustment M2-M4 $::env(GRT_ADJUSTMENT)
set_global_routing_layer_adjustment M5-M7 $::env(GRT_UPPER_ADJUSTMENT)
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

# Wires of every net on a new, resized or moved cell are rebuilt, and so are
# those of the cells beside them. The router keeps an untouched pin's old
# access, which a new neighbour can block: detailed routing then stops with
# DRT-1231 on that pin.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $inst }
}

set bin_size [ord::microns_to_dbu 2.0]
set halo     [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_UM)]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin_size}]} {$x <= [$box xMax] / $bin_size} {incr x} {
    for {set y [expr {[$box yMin] / $bin_size}]} {$y <= [$box yMax] / $bin_size} {incr y} {
      dict lappend bins "$x,$y" $inst
    }
  }
}

set rebuilt [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  for {set x [expr {$x0 / $bin_size}]} {$x <= $x1 / $bin_size} {incr x} {
    for {set y [expr {$y0 / $bin_size}]} {$y <= $y1 / $bin_size} {incr y} {
      if {![dict exists $bins "$x,$y"]} continue
      foreach other [dict get $bins "$x,$y"] {
        set near [$other getBBox]
        if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
        dict set rebuilt [$other getName] $other
      }
    }
  }
}

set touched [dict create]
dict for {name inst} $rebuilt {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "ECO cells changed: [llength $changed], cells with rebuilt wires: [dict size $rebuilt], nets: [dict size $touched]"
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
