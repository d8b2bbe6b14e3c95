# -----------------------------------------------------------------------------
# 23_clock_branches.tcl  Register clock arrivals by branch of the tree
# -----------------------------------------------------------------------------
# Analysis script of run 23, not part of the flow. On a clock tree database
# (STAGE_INPUT) with placement estimates, it prints for every branch down to
# the eighth driver the count, earliest, mean and latest late arrival of clk
# at the register clock pins below it at the slow corner (banks left out),
# then the 20 earliest and 30 latest registers with their last three drivers.
# It runs with the environment of a back-end stage (flow/backend.mk), e.g.
#   openroad -exit -no_init runs/scripts/23_clock_branches.tcl
source $::env(FLOW_DIR)/scripts/backend_setup.tcl
read_constraints
tree_built
estimate_parasitics -placement

proc chain {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set drivers [linsert $drivers 0 [$inst getName]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $drivers
}

set groups [dict create]
set registers {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r \S+:(\S+)} $text -> late] || $late eq "---"} {
    error "no clk arrival at [get_full_name $pin]"
  }
  set drivers [chain $iterm]
  lappend registers [list $late [get_full_name $pin] [join [lrange $drivers end-2 end] " > "]]
  for {set level 1} {$level <= 8} {incr level} {
    dict lappend groups [list $level [join [lrange $drivers 0 [expr {$level - 1}]] " > "]] $late
  }
}
if {![llength $registers]} { error "no register clock pin on clk" }

foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  puts [format "G%d %6d %7.1f %7.1f %7.1f  %s" [lindex $key 0] [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [lindex $key 1]]
}
set registers [lsort -real -index 0 $registers]
foreach entry [lrange $registers 0 19] { puts "earliest $entry" }
foreach entry [lrange $registers end-29 end] { puts "latest $entry" }
