# -----------------------------------------------------------------------------
# clock_balance.tcl  Clock tree branch balance
# -----------------------------------------------------------------------------
proc register_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r \S+:(\S+)} $text -> late] || $late eq "---"} {
    error "no clk arrival at [get_full_name $pin]: $text"
  }
  return $late
}

# Late arrival of clk at every register clock pin at SS, banks left out
proc register_arrivals {} {
  global register_pins
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set register_pins($name) $pin
    dict set arrivals $name [register_arrival $pin]
  }
  return $arrivals
}

proc tree_output {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
  return $output
}

proc tree_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  return $input
}

# Tree drivers below a net, parents first, and the registers below each
proc tree_walk {root_net} {
  global branch_registers
  array unset branch_registers
  set order {}
  set pending [list [list $root_net {}]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net owners
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set output [tree_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend order $inst
        set branch_registers($inst) {}
        lappend pending [list [$output getNet] [concat $owners [list $inst]]]
      } elseif {[$master isSequential]} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach owner $owners { lappend branch_registers($owner) $name }
      }
    }
  }
  return $order
}

proc balance_tree {tag before after} {
  global branch_registers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
  set root [$block findNet clk]
  set removed 0
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals [register_arrivals]
    set values [dict values $arrivals]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "balance round %d: registers %.1f to %.1f ps, mean %.1f" $round $low $high $mean]

    # Typical delay of one tree buffer
    set delays {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      lappend delays [expr {[register_arrival [get_pins [$inst getName]/Y]] - [register_arrival [get_pins [$inst getName]/A]]}]
    }
    set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 25.0}]

    set removals {}
    set additions {}
    set taken {}
    foreach inst [tree_walk $root] {
      set below $branch_registers($inst)
      if {![llength $below]} continue
      set skip 0
      foreach owner $taken { if {[lsearch -exact $branch_registers($owner) [lindex $below 0]] >= 0} { set skip 1 } }
      if {$skip} continue
      set times [lmap pin $below { dict get $arrivals $pin }]
      set branch_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set branch_low  [tcl::mathfunc::min {*}$times]
      set branch_high [tcl::mathfunc::max {*}$times]
      set name [$inst getName]
      if {[string match delaybuf_* $name]} {
        set delay [expr {[register_arrival [get_pins $name/Y]] - [register_arrival [get_pins $name/A]]}]
        if {$branch_mean - $mean > $delay / 2.0 && $branch_low - $delay >= $low} {
          lappend removals $inst
          lappend taken $inst
          puts [format "  remove %s: %d registers, %.1f to %.1f ps, mean %.1f, delay %.1f" \
            $name [llength $below] $branch_low $branch_high $branch_mean $delay]
          continue
        }
      }
      if {$mean - $branch_mean > $step / 2.0 && $branch_high + $step <= $high} {
        lappend additions $inst
        lappend taken $inst
        puts [format "  add after %s: %d registers, %.1f to %.1f ps, mean %.1f" \
          $name [llength $below] $branch_low $branch_high $branch_mean]
      }
    }
    if {![llength $removals] && ![llength $additions]} break

    eval $before
    foreach inst $removals {
      set feed [[tree_input $inst] getNet]
      set output [[tree_output $inst] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $feed
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    foreach inst $additions {
      set input [tree_input $inst]
      set feed [$input getNet]
      incr added
      set buffer [odb::dbInst_create $block $master clkbuf_${tag}_$added]
      set branch [odb::dbNet_create $block clknet_${tag}_$added]
      $branch setSigType CLOCK
      $input disconnect
      $input connect $branch
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $branch
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    eval $after
  }
  puts "Tree balance: $removed delay buffers removed, $added buffers added"
}

# Drive strength of the tree buffers from the top down, each branch towards
# the mean of all registers. A buffer is swapped for the size that brings
# the mean of its registers closest to the overall mean, when that gains
# more than 1 ps, and the arrivals below it are moved by the change seen at
# one of its registers. Branches of fewer than 16 registers are left to the
# buffers above them.
proc balance_sizes {before after} {
  global branch_registers register_pins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [$block findNet clk]
  set suffix [string range $::env(CTS_BUFFER) [string first _ $::env(CTS_BUFFER)] end]
  set sizes [lmap size {BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} { string cat $size $suffix }]
  set arrivals [register_arrivals]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "size balance: registers %.1f to %.1f ps, mean %.1f" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

  eval $before
  set resized 0
  foreach inst [tree_walk $root] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $sizes $master] < 0} continue
    set below $branch_registers($inst)
    if {[llength $below] < 16} continue
    set times [lmap pin $below { dict get $arrivals $pin }]
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {abs($offset) < 2.0} continue

    set name [$inst getName]
    set sample $register_pins([lindex $below 0])
    set base [register_arrival $sample]
    set best $master
    set best_shift 0.0
    foreach size $sizes {
      if {$size eq $master} continue
      $inst swapMaster [$db findMaster $size]
      set shift [expr {[register_arrival $sample] - $base}]
      if {abs($offset + $shift) < abs($offset + $best_shift) - 1.0} {
        set best $size
        set best_shift $shift
      }
    }
    $inst swapMaster [$db findMaster $best]
    if {$best eq $master} continue

    incr resized
    foreach pin $below {
      dict set arrivals $pin [expr {[dict get $arrivals $pin] + $best_shift}]
    }
    puts [format "  %s: %s to %s, %d registers %+.1f ps from the mean, moved %+.1f" \
      $name $master $best [llength $below] $offset $best_shift]
  }
  eval $after
  puts "Size balance: $resized tree buffers resized"
}
