# -----------------------------------------------------------------------------
# view_ports.tcl  Port groups of an SDC and their worst slack
# -----------------------------------------------------------------------------

namespace eval view_ports {
  variable groups {}
}

# Each input and output delay of the SDC names a group of ports. The group
# takes its label from the last word of the command as written: the variable
# name ($axi_inputs) or the names given to get_ports.
proc view_ports::note {command args} {
  variable groups
  set text [dict get [info frame -1] cmd]
  if {[regexp {\$(\w+)\s*$} $text -> label]} {
  } elseif {[regexp {\[get_ports\s+(.+)\]\s*$} $text -> label]} {
    set label [string trim $label "{}"]
  } else {
    error "cannot label the ports of: $text"
  }
  set direction [dict get {set_input_delay in set_output_delay out} $command]
  if {[dict exists $groups $label] && [lindex [dict get $groups $label] 0] ne $direction} {
    error "$label is given both input and output delays"
  }
  dict set groups $label [list $direction [lindex $args end]]
  uplevel 1 [linsert $args 0 ::view_ports::real_$command]
}

proc view_ports::source_sdc {file} {
  variable groups
  set groups {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::view_ports::real_$command
    interp alias {} ::$command {} ::view_ports::note $command
  }
  set failed [catch {uplevel #0 [list source $file]} message options]
  foreach command {set_input_delay set_output_delay} {
    interp alias {} ::$command {}
    rename ::view_ports::real_$command ::$command
  }
  if {$failed} { return -options $options $message }
  if {![dict size $groups]} { error "$file sets no input or output delay" }
}

# One row a group: label, direction, worst setup and hold slack in ps (none
# where no path is constrained) and the port of each worst path.
proc view_ports::slacks {} {
  variable groups
  set rows {}
  dict for {label entry} $groups {
    lassign $entry direction ports
    set row [list $label $direction]
    set worst_ports {}
    foreach side {max min} {
      set worst ""
      set at -
      foreach end [find_timing_paths [expr {$direction eq "in" ? "-from" : "-to"}] $ports \
                     -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set at [get_full_name [expr {$direction eq "in" ? [get_property $end startpoint] : [$end pin]}]]
        }
      }
      lappend row [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
      lappend worst_ports $at
    }
    lappend rows [concat $row $worst_ports]
  }
  return $rows
}

proc view_ports::write_table {rows file} {
  set out [open $file w]
  puts $out [join {group direction setup_ps hold_ps setup_port hold_port} \t]
  foreach row $rows { puts $out [join $row \t] }
  close $out
}

# Rows of a table written above, keyed by their first field, with the
# fields from the second to the last kept.
proc view_ports::read_rows {file width kind} {
  set table {}
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != $width} { error "$file: cannot read line: $line" }
    if {[dict exists $table [lindex $fields 0]]} { error "$file: [lindex $fields 0] is listed twice" }
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $in
  if {![dict size $table]} { error "$file holds no $kind" }
  return $table
}

proc view_ports::read_table {file} {
  return [dict map {label fields} [read_rows $file 6 group] { lrange $fields 0 2 }]
}

# Compares measured rows with a table. Returns the number of misses and
# one line a figure.
proc view_ports::compare {rows expected tolerance} {
  set misses 0
  set seen {}
  set lines {}
  lappend lines [format "%-24s %-4s %-6s %12s %12s %9s  %s" group dir check expected measured diff result]
  foreach row $rows {
    lassign $row label direction setup hold
    dict set seen $label 1
    if {![dict exists $expected $label]} {
      lappend lines [format "%-24s %-4s %-6s %12s %12s %9s  %s" $label $direction - - - - "MISS (not in the reference)"]
      incr misses
      continue
    }
    lassign [dict get $expected $label] reference_direction reference_setup reference_hold
    foreach check {setup hold} measured [list $setup $hold] reference [list $reference_setup $reference_hold] {
      if {$measured eq "none" && $reference eq "none"} {
        set diff -
        set result ok
      } elseif {$measured eq "none" || $reference eq "none"} {
        set diff -
        set result MISS
      } else {
        set diff [format %.3f [expr {$measured - $reference}]]
        set result [expr {abs($diff) <= $tolerance ? "ok" : "MISS"}]
      }
      if {$result ne "ok" || $direction ne $reference_direction} {
        set result MISS
        incr misses
      }
      lappend lines [format "%-24s %-4s %-6s %12s %12s %9s  %s" $label $direction $check $reference $measured $diff $result]
    }
  }
  dict for {label entry} $expected {
    if {![dict exists $seen $label]} {
      lappend lines [format "%-24s %-4s %-6s %12s %12s %9s  %s" $label [lindex $entry 0] - - - - "MISS (not measured)"]
      incr misses
    }
  }
  return [list $misses $lines]
}

# -----------------------------------------------------------------------------
# Slack of each port
# -----------------------------------------------------------------------------
# One row a port: name, group label, direction, worst setup and hold slack
# in ps (none where no path is constrained).
proc view_ports::port_slacks {} {
  variable groups
  set rows {}
  dict for {label entry} $groups {
    lassign $entry direction ports
    foreach port [get_ports $ports] {
      set row [list [get_full_name $port] $label $direction]
      foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths [expr {$direction eq "in" ? "-from" : "-to"}] $port \
                       -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set slack [expr {[$end slack] * 1e12}]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        lappend row [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
      }
      lappend rows $row
    }
  }
  return $rows
}

proc view_ports::write_port_table {rows file} {
  set out [open $file w]
  puts $out [join {port group direction setup_ps hold_ps} \t]
  foreach row $rows { puts $out [join $row \t] }
  close $out
}

proc view_ports::read_port_table {file} {
  return [read_rows $file 5 port]
}

# Compares the slack of each port with a table. Returns the number of
# misses and the lines of a report: each miss, and for each group and check
# the largest difference and its port.
proc view_ports::compare_ports {rows expected tolerance} {
  set misses 0
  set seen {}
  set miss_lines {}
  set largest {}
  foreach row $rows {
    lassign $row port label direction setup hold
    if {[dict exists $seen $port]} continue
    dict set seen $port 1
    if {![dict exists $expected $port]} {
      lappend miss_lines [format "  %-28s %-18s MISS (not in the reference)" $port $label]
      incr misses
      continue
    }
    lassign [dict get $expected $port] reference_label reference_direction reference_setup reference_hold
    foreach check {setup hold} measured [list $setup $hold] reference [list $reference_setup $reference_hold] {
      if {$measured eq "none" && $reference eq "none"} continue
      if {$measured eq "none" || $reference eq "none" || $direction ne $reference_direction} {
        lappend miss_lines [format "  %-28s %-18s %-6s %12s %12s  MISS" $port $label $check $reference $measured]
        incr misses
        continue
      }
      set diff [expr {$measured - $reference}]
      if {abs($diff) > $tolerance} {
        lappend miss_lines [format "  %-28s %-18s %-6s %12s %12s %9.3f  MISS" $port $label $check $reference $measured $diff]
        incr misses
      }
      set key [list $label $check]
      if {![dict exists $largest $key] || abs($diff) > abs([lindex [dict get $largest $key] 0])} {
        dict set largest $key [list $diff $port]
      }
    }
  }
  dict for {port entry} $expected {
    if {![dict exists $seen $port]} {
      lappend miss_lines [format "  %-28s %-18s MISS (not measured)" $port [lindex $entry 0]]
      incr misses
    }
  }

  set lines [list [format "%-18s %-6s %9s  %s" group check largest port]]
  foreach key [lsort [dict keys $largest]] {
    lassign [dict get $largest $key] diff port
    lappend lines [format "%-18s %-6s %9.3f  %s" {*}$key $diff $port]
  }
  if {[llength $miss_lines]} { lappend lines "misses:" {*}$miss_lines }
  return [list $misses $lines]
}
