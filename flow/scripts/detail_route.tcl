# -----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing and extracted timing
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/backend_setup.tcl
tree_built
if {![grt::have_routes]} { error "[ord::get_db_block] has no global routes" }

# Detailed routing starts only from a global route without overflow, as the
# global-route stage counted it.
set overflow_file $reports/5_1_grt_overflow.txt
if {![file exists $overflow_file]} { error "no overflow count from global routing ($overflow_file)" }
set channel [open $overflow_file]
set overflow [string trim [read $channel]]
close $channel
if {![string is integer -strict $overflow]} { error "unreadable overflow count in $overflow_file" }
if {$overflow && !$::env(ROUTE_WITH_OVERFLOW)} {
  error "global route has $overflow overflowing tiles"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -output_maze $::env(BACKEND_BUILD)/maze.log \
  -droute_end_iter $::env(ROUTE_PASSES) \
  -verbose 1

# Antennas left by the router get diodes and one more routing pass
if {[check_antennas -report_file $reports/5_route_antennas_first.rpt]} {
  repair_antennas -ratio_margin 10
  detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter $::env(ROUTE_PASSES) \
    -verbose 1
}
check_antennas -report_file $reports/5_route_antennas.rpt
if {![design_is_routed]} { error "unrouted nets remain" }

# The database is written before extraction, which drops the router's patches.
write_db $build/5_route.odb

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BACKEND_BUILD)/5_route.spef
dict for {corner tag} $corner_tags {
  read_spef -corner $corner $::env(BACKEND_BUILD)/5_route.spef
}
report_stage 5_route
