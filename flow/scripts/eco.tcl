# -----------------------------------------------------------------------------
# eco.tcl  Setup, hold and slew repair on the routed database
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/backend_setup.tcl
tree_built
set block [ord::get_db_block]
set stage $::env(ECO_STAGE)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Sign-off's own SPEF files are read when given, else those of the stage
# before. Extraction in this session would drop the router's patches from
# the database that is written below.
dict for {corner tag} $corner_tags {
  if {$::env(ECO_SPEF_DIR) ne ""} {
    set spef [glob $::env(ECO_SPEF_DIR)/*${tag}*.spef]
  } else {
    set spef $::env(ECO_SPEF)
  }
  read_spef -corner $corner $spef
}
report_stage ${stage}_before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The routed wires are the usage that the global router loads here, so the
# reserve that the first global route kept for the detailed router is spent
# already. Taken off the capacity once more, it made the loaded usage
# overflow, and the rebuilt nets were planned up to 2.5 times their pins'
# span (run 22), the cause of its slew misses.
remove_fillers
set_global_routing_layer_adjustment M2-M7 $::env(ECO_GRT_ADJUSTMENT)
global_route -start_incremental

# The parasitics are extracted from routed wires here, so the margins that
# cover the estimate gap before routing are left out. With them, run 12's
# repair buffered 168 nets that sign-off passes, and the larger patch
# slowed the second detailed route.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PERCENT) -cap_margin $::env(ECO_CAP_MARGIN_PERCENT)
set_case_analysis 0 [get_ports test_mode]

# The slew step repairs only the wires that the timing step routed. In
# run 14 two of its new nets were routed 114 and 124 um longer than their
# pins lie apart, and a hold buffer on one of them reached 372 ps at SS.
if {$::env(ECO_REPAIR) eq "timing"} {
  allow_slvt
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
  hold_cells
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  lvt_only
}

# Cells present before stay where they are unless resized. New and resized
# cells keep one site from their neighbours, because an inserted cell that
# abuts an untouched one can take the last access point of its pins.
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moving [$inst getName]
  }
}
# Names inside generate blocks carry escaped brackets in the database and
# not in the timer, so cells are matched by their names without escapes.
set by_name [dict create]
foreach cell [get_cells *] { dict set by_name [string map {\\ {}} [get_full_name $cell]] $cell }
set moving_cells {}
foreach name $moving {
  set plain [string map {\\ {}} $name]
  if {![dict exists $by_name $plain]} { error "new or resized cell $name not found by name" }
  lappend moving_cells [dict get $by_name $plain]
}
set_placement_padding -instances $moving_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $moving_cells -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets in the violations that the input's detailed route left are rebuilt
# too. A violation that the router's last passes could not clear (runs 07
# and 19) is then routed again from its guides. A violation against a
# supply shape also moves the nearest cell of its net (run 20), before the
# changed cells are collected below.
source $::env(FLOW_DIR)/scripts/eco_violations.tcl
set input_stage [file rootname [file tail $::env(STAGE_INPUT)]]
set drc_report $reports/${input_stage}_drc.rpt
set violation_nets [dict create]
if {[file exists $drc_report]} {
  set violations [read_route_violations $block $drc_report]
  foreach violation $violations {
    foreach net [dict get $violation nets] { dict set violation_nets [$net getName] $net }
  }
  puts "ECO nets in the routing violations of $input_stage: [dict size $violation_nets]"
  move_cells_off_supply_violations $block $violations $::env(ECO_SUPPLY_REACH_UM) $::env(ECO_SUPPLY_MOVE_SITES)
} else {
  puts "ECO: no routing violation report of $input_stage ($drc_report)"
}

# Wires of every net on a new, resized or moved cell are rebuilt, and so are
# the signal nets of the cells beside them. The router keeps an untouched
# pin's old access, which a new neighbour can block: detailed routing then
# stops with DRT-1231 on that pin.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $inst }
}

# Nothing to route: the database and parasitics pass on unchanged
if {![llength $changed] && ![dict size $violation_nets]} {
  puts "ECO cells changed: 0, database passed on unchanged"
  write_db $build/${stage}.odb
  file copy -force $::env(ECO_SPEF) $::env(BACKEND_BUILD)/${stage}.spef
  report_stage $stage
  exit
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

# A clock net keeps its wires unless one of its pins is on a changed cell.
# Rebuilt beside a new hold buffer, the net into bank 7's clock buffer was
# routed 22 ps slower in run 22, after the round had repaired hold.
set changed_names [dict create]
foreach inst $changed { dict set changed_names [$inst getName] 1 }
set clock_nets_kept [dict create]
set touched [dict create]
dict for {name inst} $rebuilt {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $changed_names $name]} {
      dict set clock_nets_kept [$net getName] 1
      continue
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $violation_nets { dict set touched $name $net }
foreach name [dict keys $touched] { dict unset clock_nets_kept $name }
puts "ECO cells changed: [llength $changed], cells with rebuilt wires: [dict size $rebuilt], nets: [dict size $touched]"
puts "ECO clock nets kept beside changed cells: [dict size $clock_nets_kept]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Pins that lost their access point in an earlier route of this stage
# (DRT-1231): the wires of every net on the cells within 1 um are rebuilt
# too. The list of the build holds those of the attempts before this one.
# A detailed route that fails in this session leaves the router's state
# behind, and a second one in the same session rerouted every net and did
# not converge (run 14), so each attempt is a session of its own.
set access_list $reports/${stage}_access.txt
set access_pins {}
foreach file [list $::env(ECO_ACCESS_PINS) $access_list] {
  if {![file exists $file]} continue
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend access_pins $line }
  }
  close $handle
}
set reach [ord::microns_to_dbu 1.0]
foreach pin [lsort -unique $access_pins] {
  set inst_name [regsub {/[^/]+$} $pin ""]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { error "no instance for pin $pin" }
  set box [$inst getBBox]
  set nets 0
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
        [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr nets }
    }
  }
  puts "ECO access pin $pin: wires of $nets more nets rebuilt within 1 um, clock nets kept"
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# tee runs its command without substitution, so the command is built first
set route_command [list detailed_route -output_drc $reports/${stage}_drc.rpt \
                     -droute_end_iter $::env(ROUTE_PASSES) -verbose 1]
if {[catch {tee -variable route_log $route_command} message]} {
  set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] { set pin }]
  if {[llength $pins]} {
    set handle [open $access_list a]
    puts $handle [join [lsort -unique $pins] \n]
    close $handle
    puts "ECO route: no access point on [llength $pins] pins, listed in $access_list"
  }
  error $message
}
if {![design_is_routed]} { error "unrouted nets remain after the ECO" }
write_db $build/${stage}.odb

# -----------------------------------------------------------------------------
# Extracted timing after the ECO
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BACKEND_BUILD)/${stage}.spef
dict for {corner tag} $corner_tags {
  read_spef -corner $corner $::env(BACKEND_BUILD)/${stage}.spef
}
report_stage $stage
