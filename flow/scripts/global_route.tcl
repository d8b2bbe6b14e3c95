# -----------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on routed estimates
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/backend_setup.tcl
tree_built

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The front end's obstructions on the reserved M7 tracks lower that layer's
# capacity, so the router never plans through them. At the stock 25%
# adjustment the frozen block kept a small overflow beside bank 4 through 30
# rerouting passes, after which the router drops clock-net spacing rules one
# net at a time and starts over. The adjustment is 15%, which leaves the
# detailed router less headroom.
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
pin_access
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose \
  -allow_congestion -congestion_iterations 10

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
allow_slvt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
lvt_only
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
check_placement -verbose

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
repair_antennas -iterations 3 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/5_1_grt_antennas.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt

write_guides $::env(BACKEND_BUILD)/route.guide
write_db $build/5_1_grt.odb
