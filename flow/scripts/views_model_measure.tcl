# -----------------------------------------------------------------------------
# views_model_measure.tcl  Port slack of a timing model in its wrapper
# -----------------------------------------------------------------------------
source scripts/view_ports.tcl
source scripts/view_wrapper.tcl

if {[catch {
  view_wrapper::load $::env(VIEWS) $::env(VIEW_CORNER) $::env(MODEL_LATE) $::env(MODEL_EARLY) $::env(WORK)
  view_ports::write_port_table [view_ports::port_slacks] $::env(PORT_TABLE)
}]} {
  puts "Error: $::errorInfo"
  exit 2
}
