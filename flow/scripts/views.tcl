# -----------------------------------------------------------------------------
# views.tcl  Abstract, timing model, netlist and parasitics
# -----------------------------------------------------------------------------
# A driving cell on the clock port would go into every arc of the model, so
# the constraints are read without any.
rename set_driving_cell driving_cell_not_in_views
proc set_driving_cell {args} {}

source $::env(FLOW_DIR)/scripts/backend_setup.tcl
set views  $::env(VIEWS_BUILD)
set corner $::env(VIEW_CORNER)
set top    [[ord::get_db_block] getName]
file mkdir $views

# -----------------------------------------------------------------------------
# Functional constraints on the extracted layout
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BACKEND_BUILD)/views_$corner.spef
read_spef $::env(BACKEND_BUILD)/views_$corner.spef

# -----------------------------------------------------------------------------
# Timing model of this corner
# -----------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# -----------------------------------------------------------------------------
# Corner-free views
# -----------------------------------------------------------------------------
if {$::env(VIEW_EXTRAS)} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells [physical_only_masters] $views/$top.v
  file copy -force $::env(BACKEND_BUILD)/views_$corner.spef $views/$top.spef
}
