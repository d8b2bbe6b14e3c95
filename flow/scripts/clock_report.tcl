# -----------------------------------------------------------------------------
# clock_report.tcl  Clock arrivals at registers and banks
# -----------------------------------------------------------------------------
# Each value is the late arrival of the active clock edge at a clock pin, from
# report_arrival of that corner, less the edge's time in the waveform (ps).
# Register rows exclude the banks, and each bank clock pin gets its own row.

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
}

proc late_arrival {pin clock edge corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  set values {}
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] \
          -> name at rise_early rise_late fall_early fall_late]} {
      error "unreadable arrival of [get_full_name $pin]: $line"
    }
    if {$name ne $clock || $at ne $edge} continue
    foreach value [list $rise_late $fall_late] {
      if {$value ne "---"} { lappend values $value }
    }
  }
  if {![llength $values]} {
    error "no $clock arrival at [get_full_name $pin] in corner $corner"
  }
  return [tcl::mathfunc::max {*}$values]
}

set row_format "%-8s %-10s %-6s %9s %9.1f %9.1f %9.1f %9.1f"
set clock_report [open $clock_report_file w]
puts $clock_report [format "%-8s %-10s %-6s %9s %9s %9s %9s %9s" \
  kind clock corner count min_ps max_ps mean_ps skew_ps]

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_time fall_time
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock_name] { lappend pins $pin ^ $rise_time }
  foreach pin [all_registers -clock_pins -fall_clock $clock_name] { lappend pins $pin v $fall_time }

  foreach corner [sta::scenes] {
    set registers {}
    set bank_rows {}
    foreach {pin edge edge_time} $pins {
      set arrival [expr {[late_arrival $pin $clock_name $edge $corner] - $edge_time}]
      set owner [get_full_name [get_cells -of_objects $pin]]
      if {$owner in $banks} {
        lappend bank_rows [format $row_format bank:[get_full_name $pin] $clock_name $corner 1 \
          $arrival $arrival $arrival 0]
      } else {
        lappend registers $arrival
      }
    }

    if {[llength $registers]} {
      set low  [tcl::mathfunc::min {*}$registers]
      set high [tcl::mathfunc::max {*}$registers]
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      puts $clock_report [format $row_format registers $clock_name $corner [llength $registers] \
        $low $high $mean [expr {$high - $low}]]
    }
    foreach row $bank_rows { puts $clock_report $row }
  }
}
close $clock_report
puts [exec cat $clock_report_file]
