# -----------------------------------------------------------------------------
# read_views_netlist.tcl  Hand-off netlist timed against sign-off slack
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] view_ports.tcl]

proc main {} {
  set views     $::env(VIEWS)
  set mode      $::env(VIEW_MODE)
  set corner    $::env(VIEW_CORNER)
  set tag       [dict get {slow SS fast FF} $corner]
  set tolerance $::env(TOLERANCE_PS)
  set top       hillstar_mxu
  set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM

  # Figures to reproduce: sign-off's, and the port slack of the constraints
  # before the reference pins were written out
  set expected {}
  set in [open $::env(EXPECTED)]
  foreach line [split [string trim [read $in]] \n] {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      error "$::env(EXPECTED): cannot read line: $line"
    }
    dict set expected [lindex $line 0] [lindex $line 1] [lrange $line 2 3]
  }
  close $in
  if {![dict exists $expected $mode $tag]} { error "$::env(EXPECTED) has no figures for $mode at $tag" }
  lassign [dict get $expected $mode $tag] expected_setup expected_hold
  set reference [view_ports::read_table $::env(REFERENCE)]

  # ---------------------------------------------------------------------------
  # Views
  # ---------------------------------------------------------------------------
  # The clock gates come without the SE condition of their falling arc,
  # which would leave the gated registers unclocked in the shift mode.
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
    read_liberty $::env(SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib

  read_verilog $views/$top.v
  link_design $top
  set missing {}
  foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} { lappend missing [get_full_name $instance] }
  }
  if {[llength $missing]} { error "[llength $missing] instances have no timing view: [lrange $missing 0 9]" }

  view_ports::source_sdc $views/${mode}_$corner.sdc
  read_spef $views/$top.spef
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read report_parasitic_annotation"
  }

  # Registers reached by one clock edge only
  # A register that a clock reaches on one edge only has no constrained check,
  # so the worst slack would leave it out unseen. In the shift mode the kit's
  # clock gates lose their rising arc in OpenSTA this way, because the
  # condition of their falling arc is true once SE is constant.
  set one_edge {}
  foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} continue
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        lappend one_edge [get_full_name $pin]
        break
      }
    }
  }
  set misses [expr {[llength $one_edge] > 0}]

  # ---------------------------------------------------------------------------
  # Worst slack against sign-off
  # ---------------------------------------------------------------------------
  set lines [list "$mode at $tag, tolerance $tolerance ps" "unannotated drivers: $unannotated" \
               "registers reached by one clock edge only: [llength $one_edge]"]
  if {[llength $one_edge]} {
    lappend lines "MISS, for example: [lrange $one_edge 0 4]"
  }
  lappend lines [format "%-8s %12s %12s %9s  %s" check signoff measured diff result]
  foreach check {setup hold} side {max min} expected_slack [list $expected_setup $expected_hold] {
    set measured [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    set diff [format %.3f [expr {$measured - $expected_slack}]]
    set result [expr {abs($diff) <= $tolerance ? "ok" : "MISS"}]
    if {$result ne "ok"} { incr misses }
    lappend lines [format "%-8s %12s %12s %9s  %s" $check $expected_slack $measured $diff $result]
  }
  foreach line $lines { puts $line }
  report_checks -path_delay max -format full_clock_expanded -digits 3
  report_checks -path_delay min -format full_clock_expanded -digits 3

  # ---------------------------------------------------------------------------
  # Port slack by group against the reference pins
  # ---------------------------------------------------------------------------
  set rows [view_ports::slacks]
  view_ports::write_table $rows $::env(PORTS)
  if {$mode eq "func"} {
    view_ports::write_port_table [view_ports::port_slacks] $::env(PORT_SLACK)
  }
  lassign [view_ports::compare $rows $reference $tolerance] port_misses table
  puts [join $table \n]
  lappend lines "" "port groups against the reference pins:" {*}$table
  incr misses $port_misses

  lappend lines "" [expr {$misses ? "FAIL: $misses misses" : "PASS"}]
  set out [open $::env(RESULT) w]
  puts $out [join $lines \n]
  close $out
  puts [lindex $lines end]
  return $misses
}

if {[catch main misses]} {
  puts "Error: $::errorInfo"
  exit 2
}
exit [expr {$misses ? 1 : 0}]
