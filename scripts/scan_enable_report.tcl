# -----------------------------------------------------------------------------
# scan_enable_report.tcl  Shift-mode timing of the scan enable tree
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] view_ports.tcl]

proc main {} {
  set views   $::env(VIEWS)
  set corner  $::env(VIEW_CORNER)
  set tag     [dict get {slow SS fast FF} $corner]
  set top     hillstar_mxu
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

  # ---------------------------------------------------------------------------
  # Hand-off netlist, parasitics and shift constraints of one corner
  # ---------------------------------------------------------------------------
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
    read_liberty $::env(SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_verilog $views/$top.v
  link_design $top
  view_ports::source_sdc $views/shift_$corner.sdc
  read_spef $views/$top.spef
  set ::sta_gated_clock_checks_enabled 1

  # A budget given here replaces the constraints' own, to show that the
  # report fails when the tree misses
  if {[info exists ::env(SCAN_EN_DELAY_PS)] && $::env(SCAN_EN_DELAY_PS) ne ""} {
    set_input_delay -clock clk -max $::env(SCAN_EN_DELAY_PS) [get_ports scan_en]
  }

  # ---------------------------------------------------------------------------
  # Every SE pin, of the scan flip-flops and of the clock gates
  # ---------------------------------------------------------------------------
  # Times are in the constraints' unit, ps. Every scan flip-flop must have a
  # setup check from scan_en, and a hold check unless it is clocked by
  # ring_clk, whose crossings carry no hold check. The clock gates' SE pins
  # are held at 1 by test_mode and have no check.
  set pins [get_pins -hierarchical */SE]
  if {![llength $pins]} { error "no SE pin found" }
  set flops 0
  set ring_flops 0
  set gates 0
  set gates_held 0
  set untimed {}
  set worst_setup 1e30
  set worst_hold 1e30
  set latest -1e30
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      incr gates
      if {[sta::pin_sim_logic_value $pin] eq "1"} { incr gates_held }
      continue
    }
    incr flops
    set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
    set ring [expr {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "ring_clk"}]
    if {$ring} { incr ring_flops }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $setup] || abs($setup) > 1e9} {
      lappend untimed [get_full_name $pin]
      continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      set latest [expr {max($latest, $arrival)}]
    }
    if {![string is double -strict $hold] || abs($hold) > 1e9} {
      if {!$ring} { lappend untimed [get_full_name $pin] }
      continue
    }
    set worst_hold [expr {min($worst_hold, $hold)}]
  }

  set lines [list "scan_en in the shift mode at $tag" \
               "SE pins of scan flip-flops: $flops, $ring_flops of them on ring_clk without a hold check" \
               "SE pins of clock gates: $gates, $gates_held held at 1 by test_mode" \
               "scan flip-flop SE pins missing a check: [llength $untimed]"]
  if {[llength $untimed]} {
    lappend lines "MISS, for example: [lrange $untimed 0 4]"
  }
  lappend lines [format "latest arrival at an SE pin: %.1f ps" $latest] \
    [format "worst setup slack: %.1f ps" $worst_setup] \
    [format "worst hold slack: %.1f ps" $worst_hold]
  set misses [expr {[llength $untimed] + ($gates_held != $gates) + ($worst_setup < 0) + ($worst_hold < 0)}]
  lappend lines [expr {$misses ? "FAIL" : "PASS"}]
  foreach line $lines { puts $line }

  report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 1
  report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1

  set out [open $::env(RESULT) w]
  puts $out [join $lines \n]
  close $out
  return $misses
}

if {[catch main misses]} {
  puts "Error: $::errorInfo"
  exit 2
}
exit [expr {$misses ? 1 : 0}]
