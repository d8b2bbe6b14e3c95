# -----------------------------------------------------------------------------
# estimate_gap.tcl  Routing estimates against extracted parasitics
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# GAP_STEP=routed writes the tables of the routed database, which
# GAP_STEP=estimate then compares with the global-route estimates.
foreach name {GAP_STEP GAP_DIR STAGE_INPUT FLOW_DIR BACKEND_BUILD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "estimate_gap: $name is not set"
  }
}
set step $::env(GAP_STEP)
set out  $::env(GAP_DIR)
set path_count     20
set endpoint_count 100
set tolerance_ps   15.0

proc need_file {file what} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "estimate_gap: $what $file is missing or empty"
  }
}

need_file $::env(STAGE_INPUT) database
switch $step {
  routed {
    foreach name {GAP_SPEF_SLOW GAP_SPEF_FAST GAP_GUIDES} {
      if {![info exists ::env($name)]} { error "estimate_gap: $name is not set" }
    }
    need_file $::env(GAP_SPEF_SLOW) "slow SPEF"
    need_file $::env(GAP_SPEF_FAST) "fast SPEF"
    need_file $::env(GAP_GUIDES) "route guides"
  }
  estimate {
    set rc [expr {[info exists ::env(GAP_RC)] ? $::env(GAP_RC) : "flow"}]
    if {$rc ni {flow proposed}} { error "estimate_gap: GAP_RC must be flow or proposed, not $rc" }
    foreach file {paths points endpoints nets layers cells} {
      need_file $out/routed_$file.tsv "routed table (run GAP_STEP=routed first)"
    }
  }
  default { error "estimate_gap: GAP_STEP must be routed or estimate, not $step" }
}
file mkdir $out

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
proc write_tsv {file header rows} {
  set channel [open $file w]
  puts $channel [join $header \t]
  foreach row $rows { puts $channel [join $row \t] }
  close $channel
}

# Rows as dicts keyed by the header
proc read_tsv {file} {
  set channel [open $file]
  set header [split [gets $channel] \t]
  set rows {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      close $channel
      error "estimate_gap: $file: line does not match its header: $line"
    }
    set row {}
    foreach key $header value $fields { lappend row $key $value }
    lappend rows $row
  }
  close $channel
  return $rows
}

proc plain {name} { string map {\\ {}} $name }

# -----------------------------------------------------------------------------
# SPEF totals
# -----------------------------------------------------------------------------
# Returns net -> {resistance_ohm capacitance_fF coupling_fF}. Coupling
# capacitance is counted on both nets, as the timer grounds it.
proc spef_totals {file} {
  set channel [open $file]
  fconfigure $channel -buffersize 1048576
  set c_scale 1.0
  set r_scale 1.0
  set names [dict create]
  set totals [dict create]
  set section ""
  set net ""
  while {[gets $channel line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
      set word [lindex [split $line] 0]
      switch -- $word {
        *C_UNIT {
          set c_scale [expr {[lindex $line 1] * [dict get {PF 1000.0 FF 1.0} [lindex $line 2]]}]
        }
        *R_UNIT {
          set r_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $line 2]]}]
        }
        *D_NET {
          set net [lindex [split $line] 1]
          if {[dict exists $names $net]} { set net [dict get $names $net] }
          set net [plain $net]
          dict set totals $net [list 0.0 [expr {[lindex [split $line] 2] * $c_scale}] 0.0]
          set section ""
        }
        *NAME_MAP { set section map }
        *CAP - *RES - *CONN { set section $word }
        *END { set section ""; set net "" }
        default {
          if {$section eq "map" && [string match {\*[0-9]*} $word]} {
            dict set names $word [lindex [split $line] 1]
          }
        }
      }
      continue
    }
    if {$section eq "*RES"} {
      lassign [split $line] id from to value
      set entry [dict get $totals $net]
      lset entry 0 [expr {[lindex $entry 0] + $value * $r_scale}]
      dict set totals $net $entry
    } elseif {$section eq "*CAP" && [llength [split $line]] == 4} {
      set entry [dict get $totals $net]
      lset entry 2 [expr {[lindex $entry 2] + [lindex [split $line] 3] * $c_scale}]
      dict set totals $net $entry
    }
  }
  close $channel
  if {![dict size $totals]} { error "estimate_gap: no net in $file" }
  return $totals
}

# -----------------------------------------------------------------------------
# Routed wires
# -----------------------------------------------------------------------------
# Returns {layer -> um, cut -> count} of a net's routed wire.
proc wire_layers {net} {
  set wire [$net getWire]
  set lengths [dict create]
  if {$wire eq "NULL"} { return $lengths }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $op {
      0 - 1 - 2 - 3 { set last {} }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {[llength $last]} {
          set layer [[$decoder getLayer] getName]
          set step [expr {double(abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])) / $dbu}]
          set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
          dict set lengths $layer [expr {$sum + $step}]
        }
        set last [list $x $y]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set cut "V[string range [[$via getBottomLayer] getName] 1 end]"
        dict incr lengths $cut
      }
    }
  }
  return $lengths
}

proc hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}
}

# Per-layer lengths from the router's report: net -> {layer um ...}
proc reported_lengths {nets kind} {
  set option [dict get {global -global_route detailed -detailed_route} $kind]
  tee -quiet -variable text [list report_wire_length -net $nets $option -verbose]
  set found [dict create]
  set net ""
  foreach line [split $text \n] {
    if {[regexp "Net (\\S+) $kind route wire length: (\\S+)um" $line -> net total]} {
      dict set found [plain $net] total $total
    } elseif {[regexp {Layer (\S+)\s*:\s*(\S+)um} $line -> layer length] && $net ne ""} {
      dict set found [plain $net] $layer $length
    }
  }
  if {[dict size $found] != [llength $nets]} {
    error "estimate_gap: $kind lengths found for [dict size $found] of [llength $nets] nets"
  }
  return $found
}

# -----------------------------------------------------------------------------
# Least squares
# -----------------------------------------------------------------------------
# Normal equations by Gaussian elimination. A column that no row uses comes
# back as 0.
proc least_squares {rows targets width} {
  for {set i 0} {$i < $width} {incr i} {
    for {set j 0} {$j <= $width} {incr j} { set a($i,$j) 0.0 }
  }
  foreach row $rows target $targets {
    for {set i 0} {$i < $width} {incr i} {
      set ri [lindex $row $i]
      if {$ri == 0} continue
      for {set j 0} {$j < $width} {incr j} {
        set a($i,$j) [expr {$a($i,$j) + $ri * [lindex $row $j]}]
      }
      set a($i,$width) [expr {$a($i,$width) + $ri * $target}]
    }
  }
  for {set i 0} {$i < $width} {incr i} {
    if {$a($i,$i) == 0} { set a($i,$i) 1.0 }
  }
  for {set k 0} {$k < $width} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $width} {incr i} {
      if {abs($a($i,$k)) > abs($a($pivot,$k))} { set pivot $i }
    }
    for {set j 0} {$j <= $width} {incr j} {
      set swap $a($k,$j); set a($k,$j) $a($pivot,$j); set a($pivot,$j) $swap
    }
    for {set i [expr {$k + 1}]} {$i < $width} {incr i} {
      set factor [expr {$a($i,$k) / $a($k,$k)}]
      for {set j $k} {$j <= $width} {incr j} {
        set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
      }
    }
  }
  set solution [lrepeat $width 0.0]
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    set sum $a($i,$width)
    for {set j [expr {$i + 1}]} {$j < $width} {incr j} {
      set sum [expr {$sum - $a($i,$j) * [lindex $solution $j]}]
    }
    lset solution $i [expr {$sum / $a($i,$i)}]
  }
  return $solution
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# One row per path and one per point, times in ps. The clock arrivals are
# read from the path report, which is the only place the timer gives the
# launch latency.
proc path_rows {index end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set latencies [regexp -all -inline {(\S+)\s+\S+\s+clock network delay \(propagated\)} $text]
  if {[llength $latencies] != 4} {
    error "estimate_gap: no propagated clock latencies in the report of path $index"
  }
  set launch [lindex $latencies 1]
  set capture [lindex $latencies 3]
  set points [get_property $end points]
  set setup [ps [sta::PathEnd_margin $end]]
  set arrival [ps [sta::PathEnd_data_arrival_time $end]]
  set path [list $index [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [format %.2f [get_property $end slack]] \
    $launch $capture $setup $arrival]
  set rows {}
  foreach point $points {
    set pin [get_property $point pin]
    set net ""
    set driver [expr {[sta::pin_direction $pin] eq "output" || [$pin is_top_level_port]
                      && [sta::pin_direction $pin] eq "input"}]
    if {$driver} { set net [get_full_name [get_nets -of_objects $pin]] }
    lappend rows [list $index [get_full_name $pin] [format %.2f [get_property $point arrival]] \
      [format %.2f [get_property $pin slew_max]] $driver $net]
  }
  return [list $path $rows]
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/backend_setup.tcl
tree_built
set block [ord::get_db_block]
set layer_names {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cut_names   {V1 V2 V3 V4 V5 V6 V7 V8}

# -----------------------------------------------------------------------------
# Routed database with sign-off parasitics
# -----------------------------------------------------------------------------
if {$step eq "routed"} {
  read_spef -corner slow $::env(GAP_SPEF_SLOW)
  read_spef -corner fast $::env(GAP_SPEF_FAST)
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "estimate_gap: cannot read report_parasitic_annotation"
  }
  report_worst_slack -max -digits 2

  # Worst paths
  set ends [find_timing_paths -path_delay max -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$path_count - 1}]]
  if {[llength $ends] < $path_count} { error "estimate_gap: only [llength $ends] setup paths" }
  set paths {}
  set points {}
  set index 0
  foreach end $ends {
    lassign [path_rows [incr index] $end] path rows
    lappend paths $path
    lappend points {*}$rows
  }
  write_tsv $out/routed_paths.tsv {path start end slack launch capture setup arrival} $paths
  write_tsv $out/routed_points.tsv {path pin arrival slew driver net} $points

  # Worst endpoints
  set rows {}
  foreach end [find_timing_paths -path_delay max -group_path_count $endpoint_count \
                 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_full_name [get_property $end endpoint]] [format %.2f [get_property $end slack]]]
  }
  set rows [lrange $rows 0 [expr {$endpoint_count - 1}]]
  if {[llength $rows] < $endpoint_count} { error "estimate_gap: only [llength $rows] endpoints" }
  write_tsv $out/routed_endpoints.tsv {endpoint slack} $rows

  # Netlist
  set rows {}
  foreach inst [$block getInsts] { lappend rows [list [$inst getName] [[$inst getMaster] getName]] }
  write_tsv $out/routed_cells.tsv {instance master} $rows

  # Extracted totals and routed wires of every net
  set extracted [spef_totals $::env(GAP_SPEF_SLOW)]
  set path_nets [lsort -unique [lmap row $points { lindex $row 5 }]]
  set path_nets [lsearch -all -inline -not -exact $path_nets ""]
  set rows {}
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [plain [$net getName]]
    if {![dict exists $extracted $name]} { lappend missing $name; continue }
    lassign [dict get $extracted $name] resistance capacitance coupling
    set wire [wire_layers $net]
    set row [list $name [$net getSigType] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
      [format %.3f [hpwl $net]] [format %.2f $resistance] [format %.4f $capacitance] [format %.4f $coupling]]
    foreach layer $layer_names {
      lappend row [format %.3f [expr {[dict exists $wire $layer] ? [dict get $wire $layer] : 0.0}]]
    }
    foreach cut $cut_names {
      lappend row [expr {[dict exists $wire $cut] ? [dict get $wire $cut] : 0}]
    }
    lappend rows $row
  }
  if {[llength $missing]} {
    puts "Routed nets without extracted parasitics: [llength $missing] [lrange $missing 0 9]"
    foreach name $path_nets {
      if {$name in $missing} { error "estimate_gap: path net $name has no extracted parasitics" }
    }
  }
  write_tsv $out/routed_nets.tsv [concat {net type pins hpwl r_ohm c_ff coupling_ff} $layer_names $cut_names] $rows

  # Guide lengths of the path nets
  read_guides $::env(GAP_GUIDES)
  set guided [reported_lengths [get_nets $path_nets] global]
  set routed [reported_lengths [get_nets $path_nets] detailed]
  set rows {}
  foreach name $path_nets {
    set row [list $name [dict get $guided $name total] [dict get $routed $name total]]
    foreach layer $layer_names {
      lappend row [expr {[dict exists $guided $name $layer] ? [dict get $guided $name $layer] : 0}]
    }
    lappend rows $row
  }
  write_tsv $out/routed_guides.tsv [concat {net guide_um routed_um} $layer_names] $rows

  # Per-layer extraction: resistance against layer lengths and cut counts,
  # capacitance against layer lengths, for signal and clock nets apart.
  set columns [concat $layer_names $cut_names]
  set fits {}
  foreach type {SIGNAL CLOCK} {
    set r_rows {}
    set r_targets {}
    set c_rows {}
    set c_targets {}
    foreach row [read_tsv $out/routed_nets.tsv] {
      if {[dict get $row type] ne $type} continue
      set lengths [lmap layer $layer_names { dict get $row $layer }]
      if {[tcl::mathop::+ {*}$lengths] < 2.0} continue
      lappend r_rows [concat $lengths [lmap cut $cut_names { dict get $row $cut }]]
      lappend r_targets [dict get $row r_ohm]
      lappend c_rows $lengths
      lappend c_targets [dict get $row c_ff]
    }
    if {[llength $r_rows] < 50} { error "estimate_gap: only [llength $r_rows] $type nets to fit" }
    set r_fit [least_squares $r_rows $r_targets [llength $columns]]
    set c_fit [least_squares $c_rows $c_targets [llength $layer_names]]
    set used [lrepeat [llength $columns] 0.0]
    foreach row $r_rows {
      set i 0
      foreach value $row { lset used $i [expr {[lindex $used $i] + $value}]; incr i }
    }
    foreach name $columns r $r_fit amount $used i [lsearch -all $columns *] {
      set c [expr {$i < [llength $layer_names] ? [format %.5f [lindex $c_fit $i]] : ""}]
      lappend fits [list $type $name [llength $r_rows] [format %.1f $amount] [format %.5f $r] $c]
    }
  }
  write_tsv $out/routed_layers.tsv {type layer nets amount r_ohm c_ff} $fits
  puts "Routed tables written to $out"
  exit 0
}

# -----------------------------------------------------------------------------
# Proposed estimates
# -----------------------------------------------------------------------------
# Per-layer values are the fit of the sign-off extraction over the routed
# signal nets (routed_layers.tsv). Cuts keep the platform values, which are
# the cut resistances that sign-off extracts with. The wire values are the
# averages of the fit weighted by routed length, signal nets over M2 to M7
# and clock nets over the layers the routed tree uses.
proc proposed_rc {} {
  set_layer_rc -layer M2 -resistance 2.97e-02 -capacitance 2.03e-01
  set_layer_rc -layer M3 -resistance 3.13e-02 -capacitance 1.77e-01
  set_layer_rc -layer M4 -resistance 1.80e-02 -capacitance 2.26e-01
  set_layer_rc -layer M5 -resistance 1.90e-02 -capacitance 2.01e-01
  set_layer_rc -layer M6 -resistance 1.19e-02 -capacitance 2.21e-01
  set_layer_rc -layer M7 -resistance 1.25e-02 -capacitance 1.66e-01
  set_wire_rc -signal    -resistance 2.25e-02 -capacitance 2.02e-01
  set_wire_rc -clock     -resistance 2.57e-02 -capacitance 1.94e-01
}
if {$rc eq "proposed"} {
  proposed_rc
}

# -----------------------------------------------------------------------------
# Global-route database with estimates
# -----------------------------------------------------------------------------
if {![grt::have_routes]} { error "estimate_gap: $::env(STAGE_INPUT) has no global routes" }

# Netlist against the routed one
set routed_cells [dict create]
foreach row [read_tsv $out/routed_cells.tsv] {
  dict set routed_cells [dict get $row instance] [dict get $row master]
}
set only_here {}
set other_master {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} { lappend only_here $name; continue }
  if {[dict get $routed_cells $name] ne [[$inst getMaster] getName]} { lappend other_master $name }
  dict unset routed_cells $name
}
set netlist [format "Cells only here: %d, only routed: %d, other master: %d" \
  [llength $only_here] [dict size $routed_cells] [llength $other_master]]
puts $netlist

estimate_parasitics -global_routing -spef_file $out/estimate_$rc.spef
report_worst_slack -max -digits 2
set estimated [spef_totals $out/estimate_${rc}_slow.spef]

# Same paths through the same pins
set routed_points [read_tsv $out/routed_points.tsv]
set paths {}
set points {}
foreach routed [read_tsv $out/routed_paths.tsv] {
  set index [dict get $routed path]
  set through {}
  foreach point $routed_points {
    if {[dict get $point path] != $index || ![dict get $point driver]} continue
    set pin [get_pins -quiet [dict get $point pin]]
    if {![llength $pin]} { set pin [get_ports -quiet [dict get $point pin]] }
    if {![llength $pin]} { error "estimate_gap: no pin [dict get $point pin] here" }
    lappend through -through $pin
  }
  set start [get_pins -quiet [dict get $routed start]]
  if {![llength $start]} { set start [get_ports [dict get $routed start]] }
  set finish [get_pins -quiet [dict get $routed end]]
  if {![llength $finish]} { set finish [get_ports [dict get $routed end]] }
  set ends [find_timing_paths -path_delay max -from $start {*}[lrange $through 2 end] -to $finish]
  if {[llength $ends] != 1} { error "estimate_gap: path $index not found here" }
  lassign [path_rows $index [lindex $ends 0]] path rows
  lappend paths $path
  lappend points {*}$rows
}
write_tsv $out/estimate_${rc}_paths.tsv {path start end slack launch capture setup arrival} $paths
write_tsv $out/estimate_${rc}_points.tsv {path pin arrival slew driver net} $points

# Endpoints
proc endpoint_slack {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports $name] }
  set ends [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1]
  if {![llength $ends]} { error "estimate_gap: no setup path to $name" }
  get_property [lindex $ends 0] slack
}
set endpoints {}
foreach routed [read_tsv $out/routed_endpoints.tsv] {
  lappend endpoints [list [dict get $routed endpoint] [dict get $routed slack] \
    [format %.2f [endpoint_slack [dict get $routed endpoint]]]]
}

# Placement estimates of the same netlist
estimate_parasitics -placement
report_worst_slack -max -digits 2
set placed_ws [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
foreach row $endpoints i [lsearch -all $endpoints *] {
  lset endpoints $i [concat $row [format %.2f [endpoint_slack [lindex $row 0]]]]
}
write_tsv $out/estimate_${rc}_endpoints.tsv {endpoint extracted global_route placement} $endpoints

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
set report [open $out/gap_$rc.rpt w]
puts $report "Estimate settings: $rc"
puts $report "Global-route database: $::env(STAGE_INPUT)"
puts $report $netlist
puts $report ""

# Paths
set routed_paths [read_tsv $out/routed_paths.tsv]
puts $report [format "%-4s %9s %9s %8s %8s %8s %8s %8s  %s" path ext_ps est_ps gap_ps \
  d_launch d_capt d_setup d_data endpoint]
foreach ext $routed_paths est [read_tsv $out/estimate_${rc}_paths.tsv] {
  set d_launch [expr {[dict get $ext launch] - [dict get $est launch]}]
  set d_capture [expr {[dict get $ext capture] - [dict get $est capture]}]
  set d_setup [expr {[dict get $ext setup] - [dict get $est setup]}]
  set d_data [expr {[dict get $ext arrival] - [dict get $ext launch] - [dict get $est arrival] + [dict get $est launch]}]
  puts $report [format "%-4s %9.2f %9.2f %8.2f %8.2f %8.2f %8.2f %8.2f  %s" [dict get $ext path] \
    [dict get $ext slack] [dict get $est slack] [expr {[dict get $ext slack] - [dict get $est slack]}] \
    $d_launch $d_capture $d_setup $d_data [dict get $ext end]]
}
puts $report ""

# Nets of the paths
set nets [dict create]
foreach row [read_tsv $out/routed_nets.tsv] { dict set nets [dict get $row net] $row }
set guides [dict create]
foreach row [read_tsv $out/routed_guides.tsv] { dict set guides [dict get $row net] $row }
set path_nets [dict keys $guides]
set grt [reported_lengths [get_nets $path_nets] global]
set est_points [read_tsv $out/estimate_${rc}_points.tsv]
puts $report [format "%-44s %7s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s  %s" net r_est r_ext c_est c_ext \
  hpwl grt guide routed d_stage slew_e slew_x routed_layers]
set seen {}
foreach ext $routed_points est $est_points next_ext [lrange $routed_points 1 end] next_est [lrange $est_points 1 end] {
  if {![dict get $ext driver] || [dict get $ext net] eq "" || $next_ext eq ""} continue
  set name [plain [dict get $ext net]]
  if {$name in $seen} continue
  lappend seen $name
  lassign [dict get $estimated $name] r_est c_est
  set row [dict get $nets $name]
  set routed_um 0.0
  set layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set length [dict get $row $layer]
    set routed_um [expr {$routed_um + $length}]
    if {$length > 0.5} { lappend layers "$layer:[format %.0f $length]" }
  }
  set d_stage ""
  if {[dict get $next_ext path] == [dict get $ext path]} {
    set d_stage [format %.2f [expr {[dict get $next_ext arrival] - [dict get $ext arrival]
                                    - [dict get $next_est arrival] + [dict get $est arrival]}]]
  }
  puts $report [format "%-44s %7.1f %7.1f %7.2f %7.2f %7.1f %7.1f %7.1f %7.1f %7s %6.1f %6.1f  %s" $name \
    $r_est [dict get $row r_ohm] $c_est [dict get $row c_ff] [dict get $row hpwl] \
    [dict get $grt $name total] [dict get $guides $name guide_um] $routed_um $d_stage \
    [dict get $next_est slew] [dict get $next_ext slew] [join $layers " "]]
}
puts $report ""

# Endpoints
set diffs {}
set within 0
foreach row [read_tsv $out/estimate_${rc}_endpoints.tsv] {
  set diff [expr {[dict get $row extracted] - [dict get $row global_route]}]
  lappend diffs $diff
  if {abs($diff) <= $tolerance_ps} { incr within }
}
set count [llength $diffs]
set mean [expr {[tcl::mathop::+ {*}$diffs] / $count}]
set sorted [lsort -real $diffs]
puts $report "Worst $count routed endpoints, extracted minus global-route slack (ps):"
puts $report [format "  mean %.1f, min %.1f, max %.1f, within %.0f ps: %d of %d" $mean \
  [lindex $sorted 0] [lindex $sorted end] $tolerance_ps $within $count]
puts $report "Worst setup slack on placement estimates: $placed_ws ps"
close $report
puts [exec cat $out/gap_$rc.rpt]
