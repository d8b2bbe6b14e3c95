# -----------------------------------------------------------------------------
# read_views_liberty.tcl  Timing model in a wrapper against the block
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] view_ports.tcl]
source [file join [file dirname [info script]] view_wrapper.tcl]

proc main {} {
  set corner    $::env(VIEW_CORNER)
  set tag       [dict get {slow SS fast FF} $corner]
  set tolerance $::env(TOLERANCE_PS)
  set expected  [view_ports::read_port_table $::env(EXPECTED)]
  view_wrapper::load $::env(VIEWS) $corner $::env(MODEL_LATE) $::env(MODEL_EARLY) $::env(WORK)

  # ---------------------------------------------------------------------------
  # Port slack against the block
  # ---------------------------------------------------------------------------
  set rows [view_ports::port_slacks]
  lassign [view_ports::compare_ports $rows $expected $tolerance] misses table
  set lines [list "func at $tag, tolerance $tolerance ps" \
               "late model: $::env(MODEL_LATE)" "early model: $::env(MODEL_EARLY)" "left out of the wrapper:"]
  foreach entry $view_wrapper::skipped { lappend lines "  $entry" }
  lappend lines "applied at the macro's pins:"
  foreach entry $view_wrapper::moved { lappend lines "  $entry" }
  lappend lines "" "ports against the block, model less block in ps:" {*}$table
  lappend lines "" [expr {$misses ? "FAIL: $misses figures differ by more than $tolerance ps" : "PASS"}]
  foreach line $lines { puts $line }

  set out [open $::env(RESULT) w]
  puts $out [join $lines \n]
  close $out
  return $misses
}

if {[catch main misses]} {
  puts "Error: $::errorInfo"
  exit 2
}
exit [expr {$misses ? 1 : 0}]
