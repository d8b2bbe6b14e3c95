# -----------------------------------------------------------------------------
# route_balance.tcl  Clock tree balance on global routes
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/backend_setup.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
tree_built

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
source $flow_dir/scripts/route_setup.tcl
foreach step {{} _balance} {
  file delete -force $reports/5_0_balance_congestion$step.rpt
}
pin_access
global_route -congestion_report_file $reports/5_0_balance_congestion.rpt -verbose \
  -allow_congestion -congestion_iterations $::env(GRT_OVERFLOW_PASSES)
estimate_parasitics -global_routing
set clock_report_file $reports/5_0_balance_before_clocks.rpt
source $flow_dir/scripts/clock_report.tcl

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------
# The tree is balanced on wire estimates, and the routes then moved whole
# quadrants against each other: in run 25 the registers behind one upper
# net came 25 ps later against the rest than estimated, and skew went from
# 36.9 ps after the tree to 67.5 ps at global routing. The balance of the
# tree stage runs again on the global routes, and the tree buffers are then
# sized towards the mean arrival. The resized buffers leave the parasitics
# in a state that the repair refuses (EST-0104), so the stage ends here and
# the next one goes on from this database and its global routes.
proc reroute_tree {} {
  global reports
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_0_balance_congestion_balance.rpt
  estimate_parasitics -global_routing
}
balance_tree route_balance {global_route -start_incremental} reroute_tree
balance_sizes {global_route -start_incremental} reroute_tree
check_placement -verbose
report_stage 5_0_balance
set clock_report_file $reports/5_0_balance_clocks.rpt
source $flow_dir/scripts/clock_report.tcl

write_db $build/5_0_balance.odb
