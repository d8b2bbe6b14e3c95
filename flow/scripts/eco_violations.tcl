# -----------------------------------------------------------------------------
# eco_violations.tcl  Routing violations left by a detailed route, for the
# repair stage on the routed database (flow/scripts/eco.tcl)
# -----------------------------------------------------------------------------

# Reads the router's violation report (detailed_route -output_drc) and returns
# a list of dicts: type, nets (signal nets), supplies (special nets) and box
# {x0 y0 x1 y1} in database units. A source that names no net of the block,
# or a violation without a box, stops the stage.
proc read_route_violations {block report} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set violations {}
  set current {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      if {[dict size $current]} { error "$report: violation without a box ([dict get $current type])" }
      set current [dict create type [string trim $type] nets {} supplies {}]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      if {![dict size $current]} { error "$report: sources before a violation type" }
      foreach source [split [string trim $sources] " "] {
        if {![string match net:* $source]} continue
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "$report: no net $name" }
        if {[$net isSpecial]} {
          dict lappend current supplies $net
        } else {
          dict lappend current nets $net
        }
      }
    } elseif {[regexp {^\s*bbox\s*=\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} \
                 $line -> x0 y0 x1 y1]} {
      if {![dict size $current]} { error "$report: box before a violation type" }
      dict set current box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
      lappend violations $current
      set current {}
    }
  }
  close $handle
  if {[dict size $current]} { error "$report: violation without a box ([dict get $current type])" }
  return $violations
}

# Distance in database units between two boxes {x0 y0 x1 y1}, 0 if they touch
proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A violation between a signal wire and a supply shape that the router left
# is not cleared by routing the net again: in runs 19 and 20 the router and
# the repair both left an M3 via 15 nm from a VSS via pad of the grid, on
# another net each time. The cell of the signal net nearest the violation
# (within reach_um) is moved along its row by the fewest whole sites, up to
# max_sites either way, to a place where it overlaps no other cell, so that
# its pins and their access change. The moved cells are returned; their
# wires and those of their neighbours are rebuilt like those of any changed
# cell.
proc move_cells_off_supply_violations {block violations reach_um max_sites} {
  set reach [ord::microns_to_dbu $reach_um]
  set moved {}
  foreach violation $violations {
    if {![llength [dict get $violation supplies]] || ![llength [dict get $violation nets]]} continue
    set box [dict get $violation box]
    set best ""
    set best_distance $reach
    foreach net [dict get $violation nets] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
        set distance [box_distance [inst_box $inst] $box]
        if {$distance <= $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq "" || $best in $moved} {
      puts "ECO supply violation at $box: no movable cell within $reach_um um"
      continue
    }
    set site  [[$best getMaster] getSite]
    set step  [$site getWidth]
    lassign [$best getLocation] x y
    lassign [inst_box $best] bx0 by0 bx1 by1
    set core [$block getCoreArea]
    set target ""
    for {set n 1} {$n <= $max_sites && $target eq ""} {incr n} {
      foreach sign {1 -1} {
        set shift [expr {$sign * $n * $step}]
        set new [list [expr {$bx0 + $shift}] $by0 [expr {$bx1 + $shift}] $by1]
        if {[lindex $new 0] < [$core xMin] || [lindex $new 2] > [$core xMax]} continue
        set free 1
        foreach other [$block getInsts] {
          if {$other eq $best} continue
          lassign [inst_box $other] ox0 oy0 ox1 oy1
          if {$ox0 < [lindex $new 2] && $ox1 > [lindex $new 0] && $oy0 < $by1 && $oy1 > $by0} { set free 0; break }
        }
        if {$free} { set target [expr {$x + $shift}]; break }
      }
    }
    if {$target eq ""} {
      puts "ECO supply violation at $box: [$best getName] has no free place within $max_sites sites"
      continue
    }
    $best setPlacementStatus PLACED
    $best setLocation $target $y
    puts "ECO supply violation at $box: [$best getName] moved by [expr {($target - $x) / $step}] sites"
    lappend moved $best
  }
  return $moved
}
