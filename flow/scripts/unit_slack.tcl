# -----------------------------------------------------------------------------
# unit_slack.tcl  Setup endpoints under a slack bound, by unit
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/backend_setup.tcl
tree_built

set stage   [file rootname [file tail $::env(STAGE_INPUT)]]
set bound   [expr {[info exists ::env(UNIT_SLACK_PS)] ? $::env(UNIT_SLACK_PS) : 0}]
set target  $reports/${stage}_unit_slack_$core_period.txt

# Routed estimates where the database has global routes
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimates"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Unit of a pin: its top-level instance, or the port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} { return "(port)" }
  return [lindex [split $name /] 0]
}

# Worst path of each endpoint under the bound, at the slow corner
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
             -endpoint_path_count 1 -slack_max $bound]

set pairs {}
foreach path $paths {
  set key [list [unit_of [get_property $path startpoint]] [unit_of [$path pin]]]
  set slack [expr {[$path slack] * 1e12}]
  if {[dict exists $pairs $key]} {
    lassign [dict get $pairs $key] count worst tns example
    incr count
    set tns [expr {$tns + min($slack, 0)}]
    if {$slack < $worst} {
      set worst $slack
      set example "[get_full_name [get_property $path startpoint]] -> [get_full_name [$path pin]]"
    }
  } else {
    set count 1
    set worst $slack
    set tns [expr {min($slack, 0)}]
    set example "[get_full_name [get_property $path startpoint]] -> [get_full_name [$path pin]]"
  }
  dict set pairs $key [list $count $worst $tns $example]
}

set rows [lsort -real -index 3 [lmap {key value} $pairs {concat $key $value}]]
set file [open $target w]
puts $file "# $stage at a core period of $core_period ps, SS, $parasitics"
puts $file "# endpoints with setup slack under $bound ps: [llength $paths]"
puts $file [format "%-18s %-18s %9s %10s %11s  %s" from to endpoints worst_ps tns_ps worst_path]
foreach row $rows {
  lassign $row from to count worst tns example
  puts $file [format "%-18s %-18s %9d %10.1f %11.1f  %s" $from $to $count $worst $tns $example]
}
close $file
puts [exec cat $target]

# Worst path of the five worst unit pairs
set report [file rootname $target]_paths.rpt
file delete $report
foreach row [lrange $rows 0 4] {
  lassign [split [lindex $row 5] " "] from_name - to_name
  set from [expr {[string first / $from_name] < 0 ? "-from [get_ports $from_name]" : "-through [get_pins $from_name]"}]
  report_checks -path_delay max -corner slow {*}$from -to [get_pins $to_name] \
    -fields {fanout cap slew} -digits 1 >> $report
}
