# -----------------------------------------------------------------------------
# finish.tcl  Fill, final database, DEF and GDS
# -----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/backend_setup.tcl

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
remove_dangling_cells

# A net named like an instance (the scan_en tree's) makes the netlist illegal
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# Plain fillers only. They carry nothing but the M1 rails, so they are safe
# next to routed wires, where decap cells can break spacing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final database and DEF
# -----------------------------------------------------------------------------
write_db $build/6_final.odb
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [physical_only_masters] $build/final.v

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef]
set gds_files [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz \
  -rd design=[[ord::get_db_block] getName] \
  -rd def_file=$build/final.def \
  -rd tech_file=$platform/KLayout/asap7.lyt \
  -rd lef_files=[join $lef_files ,] \
  -rd gds_files=[join $gds_files ,] \
  -rd black_boxes=fakeram_256x64 \
  -rd out_file=$build/final.gds \
  -r $flow_dir/scripts/stream_gds.py >@ stdout 2>@ stderr

# -----------------------------------------------------------------------------
# Extracted timing and clock reports
# -----------------------------------------------------------------------------
tree_built
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BACKEND_BUILD)/6_final.spef
dict for {corner tag} $corner_tags {
  read_spef -corner $corner $::env(BACKEND_BUILD)/6_final.spef
}
report_stage 6_final

set clock_report_file $reports/6_final_clocks.rpt
source $flow_dir/scripts/clock_report.tcl
