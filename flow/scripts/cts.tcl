# -----------------------------------------------------------------------------
# cts.tcl  Clock tree, bank clocks and post-tree repair
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/backend_setup.tcl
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
# Each bank takes the leaf net, below its former clock net and through tree
# buffers only, whose driver stands nearest its clock pin.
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
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no register leaf below $net_name for [[$iterm getInst] getName]" }

  $iterm connect $best
  puts [format "%s/%s on %s, leaf driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------
tree_built
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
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
