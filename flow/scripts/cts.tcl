# -----------------------------------------------------------------------------
# cts.tcl  Clock tree, bank clocks and post-tree repair
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/backend_setup.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
read_constraints
set block [ord::get_db_block]
remove_dangling_cells

# -----------------------------------------------------------------------------
# Bank clock pins
# -----------------------------------------------------------------------------
# The tree builder puts the banks on a macro tree of their own, which clocks
# them well ahead of their registers. Their clock pins are taken off before
# the tree is built and hung on the register tree afterwards.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $::env(BANK_CLOCK_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no connected $::env(BANK_CLOCK_PIN) pin"
  }
  lappend bank_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Bank clock pins taken off the tree: [llength $bank_clocks]"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
repair_clock_inverters

# Gates were split to one leaf group each before placement, so every gated
# branch has one gate level. Level balancing gives the free branches a
# matching level.
set tree_buffer $::env(CTS_BUFFER)
clock_tree_synthesis \
  -balance_levels \
  -root_buf $tree_buffer \
  -buf_list [list $tree_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -dont_use_dummy_load

# -----------------------------------------------------------------------------
# Banks onto the register tree
# -----------------------------------------------------------------------------
# Each bank gets a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the register leaf driver nearest the pin. Hung on the leaf
# itself, a bank pin up to 40 um away made that leaf the latest of the tree
# and broke the clock slew limit on its registers. Hung on the leaf's feed
# net, a bank up to 90 um away made the other leaves of that net up to
# 40 ps late (run 23), so the bank's branch starts one level up, with a
# buffer of its own beside the feed net's driver.
proc tree_leaves {net_name} {
  set block [ord::get_db_block]
  set pending [list [$block findNet $net_name]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell ne "" && [$cell is_buffer]} {
        set out [[$iterm getInst] findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

set tree_master [[ord::get_db] findMaster $tree_buffer]
set bank_halo [ord::microns_to_dbu $::env(BANK_HALO_UM)]
foreach entry $bank_clocks {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $net_name] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no register leaf below $net_name for [[$iterm getInst] getName]" }

  set bank [[$iterm getInst] getName]
  set suffix [string map {/ _} $bank]
  set leaf_feed [[[$best getInst] findITerm A] getNet]
  set feed_driver ""
  foreach candidate [$leaf_feed getITerms] {
    if {[$candidate isOutputSignal]} { set feed_driver [$candidate getInst] }
  }
  if {$feed_driver eq "" || [$feed_driver findITerm A] eq "NULL"} {
    error "no tree buffer drives [$leaf_feed getName] for $bank"
  }
  set branch [odb::dbInst_create $block $tree_master clkbuf_bank_branch_$suffix]
  set feed [odb::dbNet_create $block clknet_bank_branch_$suffix]
  $feed setSigType CLOCK
  [$branch findITerm A] connect [[$feed_driver findITerm A] getNet]
  [$branch findITerm Y] connect $feed
  $branch setLocation {*}[$feed_driver getLocation]
  $branch setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block $tree_master clkbuf_bank_$suffix]
  set bank_net [odb::dbNet_create $block clknet_bank_$suffix]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $bank_net
  $iterm connect $bank_net
  $buffer setLocation [expr {$pin_x - $bank_halo - [[$buffer getMaster] getWidth]}] \
    [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, fed from %s, %.1f um from the leaf driver" $bank \
    [[$iterm getMTerm] getName] [$bank_net getName] [$feed getName] [ord::dbu_to_microns $best_distance]]
}

# -----------------------------------------------------------------------------
# Register sinks above the common tree depth
# -----------------------------------------------------------------------------
# The tree builder left a few registers on an upper-level net, one buffer
# level short of the rest and about 40 ps early at the slow corner. Each
# such leaf gets buffers up to the common depth.
proc tree_depth {net} {
  global net_depth
  set name [$net getName]
  if {[info exists net_depth($name)]} { return $net_depth($name) }
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set depth [expr {[tree_depth [$input getNet]] + 1}]
    }
  }
  set net_depth($name) $depth
  return $depth
}

set register_sinks {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lappend register_sinks $iterm
}
set depth_count [dict create]
foreach iterm $register_sinks {
  dict incr depth_count [tree_depth [$iterm getNet]]
}
set common_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depth_count] 0]
puts "Register sinks by tree depth: $depth_count, common depth $common_depth"

set short_leaves [dict create]
foreach iterm $register_sinks {
  set depth [tree_depth [$iterm getNet]]
  if {$depth < $common_depth} { dict lappend short_leaves [[$iterm getNet] getName] $iterm }
}
set added 0
dict for {net_name sinks} $short_leaves {
  set upper [$block findNet $net_name]
  set missing [expr {$common_depth - [tree_depth $upper]}]
  lassign [[lindex $sinks 0] getAvgXY] found sink_x sink_y
  for {set level 0} {$level < $missing} {incr level} {
    set buffer [odb::dbInst_create $block $tree_master clkbuf_level_[incr added]]
    set lower [odb::dbNet_create $block clknet_level_$added]
    $lower setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $lower
    $buffer setLocation $sink_x $sink_y
    $buffer setPlacementStatus PLACED
    set upper $lower
  }
  foreach iterm $sinks { $iterm connect $upper }
  puts "[llength $sinks] registers on $net_name moved down $missing levels"
}
global_connect

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------
tree_built
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------
# The tree builder balances latency with delay buffers on its own delay
# model. On the timing of the built tree one of them made its 683 registers
# the latest of the block, 26 ps after the mean, and chains of two delay
# buffers ahead of clock gates led to the earliest and the latest register
# (run 23). A delay buffer goes when its registers are later than the mean
# by more than half its delay and none would become the earliest. A tree
# buffer or gate whose registers are earlier than the mean by more than half
# a buffer delay gets one more buffer at its input, unless one of them
# would become the latest. Nested candidates are taken from the top, one
# level a round.
balance_tree balance {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
report_stage 4_cts_tree
set clock_report_file $reports/4_cts_tree_clocks.rpt
source $flow_dir/scripts/clock_report.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_electrical

# SLVT is allowed for setup repair only. Hold buffers stay LVT.
allow_slvt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
lvt_only

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts

write_db $build/4_cts.odb
