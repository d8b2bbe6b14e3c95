# -----------------------------------------------------------------------------
# congestion.tcl  Global routing estimate of the placed block
# -----------------------------------------------------------------------------
set stage_input place.odb
source $::env(FLOW_DIR)/scripts/open_stage.tcl
set build $::env(FLOW_BUILD)

# A third of M7 is reserved, which the obstructions already take away
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_iterations 20 -verbose \
  -congestion_report_file $build/congestion.rpt

estimate_parasitics -global_routing
report_tns -digits 1 > $build/congestion_timing.rpt
report_wns -digits 1 >> $build/congestion_timing.rpt
report_worst_slack -max -digits 1 >> $build/congestion_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 >> $build/congestion_timing.rpt
