# -----------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on routed estimates
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/backend_setup.tcl
tree_built

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
source $flow_dir/scripts/route_setup.tcl

# The router writes a congestion report only where tiles overflow
foreach step {_design _timing _final} {
  file delete -force $reports/5_1_grt_congestion$step.rpt
}

# The balance stage's global routes come with its database. Routed again
# from the start, the tree's nets took other paths, and skew rose from
# 37.6 ps to 54.9 ps at SS (run 25's tree), so the repair goes on from
# those routes and reroutes only the nets that it changes.
pin_access
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
set clock_report_file $reports/5_1_grt_before_repair_clocks.rpt
source $flow_dir/scripts/clock_report.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_electrical
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
allow_slvt
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100
hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
lvt_only
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_grt_congestion_timing.rpt

# The timing repair's buffers and resized drivers left 10 pins over the slew
# limit (run 22, worst 339.5 ps, 392.1 ps once routed), so the electrical
# repair runs once more on the final global routes.
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_grt_congestion_final.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
set clock_report_file $reports/5_1_grt_clocks.rpt
source $flow_dir/scripts/clock_report.tcl

# Overflowing tiles of the last incremental route, which detailed routing reads
set overflow 0
set congestion $reports/5_1_grt_congestion_final.rpt
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
set channel [open $reports/5_1_grt_overflow.txt w]
puts $channel $overflow
close $channel
puts "Overflowing tiles after repair: $overflow"

write_guides $::env(BACKEND_BUILD)/route.guide
write_db $build/5_1_grt.odb
