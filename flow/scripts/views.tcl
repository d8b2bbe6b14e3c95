# -----------------------------------------------------------------------------
# views.tcl  Abstract, timing model, netlist and parasitics
# -----------------------------------------------------------------------------
# A driving cell on the clock port would go into every arc of the model, so
# the constraints are read without any.
rename set_driving_cell driving_cell_not_in_views
proc set_driving_cell {args} {}

# Ports under a bound that ignores clock latency, kept for their arcs below
rename set_max_delay max_delay_of_views
set latency_free_ports {}
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {"-ignore_clock_latency" in $args && $from >= 0} {
    foreach object [lindex $args $from+1] {
      if {[sta::object_type $object] eq "Port"} { lappend ::latency_free_ports [get_full_name $object] }
    }
  }
  uplevel 1 [linsert $args 0 max_delay_of_views]
}

source $::env(FLOW_DIR)/scripts/backend_setup.tcl
set views  $::env(VIEWS_BUILD)
set corner $::env(VIEW_CORNER)
set top    [[ord::get_db_block] getName]
file mkdir $views

# -----------------------------------------------------------------------------
# Functional constraints on the extracted layout
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $grade_sdc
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
# flow/scripts/views_model.py matches its arcs to the block's port slack.
set_clock_latency -source 0 [all_clocks]
set model $::env(BACKEND_BUILD)/views_${corner}_raw.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model

# The constraints bound the reset ports to their registers without clock
# latency, while a setup arc of the model takes the capture latency as credit
# (about 255 ps at SS). Their pins are therefore taken from a second model
# with ideal clocks, which holds the data delay and the recovery time only.
proc pin_group {text name} {
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} { error "no pin $name in the timing model" }
  set depth 0
  for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return [list $start $at] } }
    }
  }
  error "pin $name is not closed in the timing model"
}

set latency_free_ports [lsort -unique $latency_free_ports]
if {[llength $latency_free_ports]} {
  set ideal_model $::env(BACKEND_BUILD)/views_${corner}_ideal.lib
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name ${top}_$corner -cell_name $top $ideal_model
  set_propagated_clock [all_clocks]

  set file [open $ideal_model]
  set ideal [read $file]
  close $file
  set file [open $model]
  set text [read $file]
  close $file
  foreach name $latency_free_ports {
    lassign [pin_group $ideal $name] start end
    set group [string range $ideal $start $end]
    lassign [pin_group $text $name] start end
    set text [string replace $text $start $end $group]
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
  puts "Pins with arcs of ideal clocks: $latency_free_ports"
}

# Ports whose arcs pass a bank
set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
if {![llength $banks]} { error "no fakeram_256x64 instance found" }
set bank_inputs {}
set bank_outputs {}
foreach pin [get_pins -of_objects $banks] {
  set direction [get_property $pin direction]
  if {$direction eq "output"} {
    lappend bank_outputs $pin
  } elseif {$direction eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
    lappend bank_inputs $pin
  }
}
set port_names [lmap port [get_ports *] { get_full_name $port }]
set bank_ports {}
foreach pin [concat [get_fanin -to $bank_inputs -startpoints_only -flat] \
                    [get_fanout -from $bank_outputs -endpoints_only -flat]] {
  set name [get_full_name $pin]
  if {$name in $port_names} { lappend bank_ports [regsub {\[\d+\]$} $name ""] }
}
set bank_ports [lsort -unique $bank_ports]
puts "Ports with arcs through a bank: $bank_ports"

# Header of the model
set corner_names {slow "SS, 0.63 V, 100 C" fast "FF, 0.77 V, 0 C"}
set header [list "/*" \
  " * [file tail $model]  Timing model of $top at [dict get $corner_names $corner]" \
  " *" \
  " * The arcs were written by flow/scripts/views.tcl (write_timing_model) from" \
  " * $::env(STAGE_INPUT) and its own extraction." \
  " *" \
  " * The fakeram_256x64 banks have a typical view only (0.7 V, 25 C), read" \
  " * at this corner with a 10% derate. Every figure that rests on that view" \
  " * is an estimate."]
if {[llength $bank_ports]} {
  lappend header " * Arcs of these ports pass a bank:"
  set line " *  "
  foreach name $bank_ports {
    if {[string length "$line $name"] > 78} {
      lappend header $line
      set line " *  "
    }
    append line " $name"
  }
  lappend header $line
} else {
  lappend header \
    " * No arc of this model passes a bank, with scan_en and test_mode at 0." \
    " * The banks enter it only as loads, by that view's pin capacitance."
}
if {[llength $latency_free_ports]} {
  lappend header \
    " * The setup arcs of [join $latency_free_ports {, }] hold no clock latency," \
    " * because the block bounds these ports with set_max_delay" \
    " * -ignore_clock_latency. Timed without that bound, they are pessimistic by" \
    " * the latency of the reset synchronizers."
}
lappend header " */"

set file [open $model]
set text [read $file]
close $file
set estimate "Arcs through the fakeram_256x64 banks rest on a typical-only view and are estimates"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$estimate\";" text]} {
  error "no empty comment attribute in $model"
}
set file [open $model w]
puts $file [join $header \n]
puts -nonewline $file $text
close $file

# -----------------------------------------------------------------------------
# Corner-free views
# -----------------------------------------------------------------------------
if {$::env(VIEW_EXTRAS)} {
  write_verilog -remove_cells [physical_only_masters] $views/$top.v
  set file [open $views/$top.v]
  set text [read $file]
  close $file
  set file [open $views/$top.v w]
  puts $file "// Generated by flow/scripts/views.tcl (write_verilog) from $::env(STAGE_INPUT)"
  puts $file "// without taps, fillers and other cells that have supply pins only"
  puts -nonewline $file $text
  close $file
  file copy -force $::env(BACKEND_BUILD)/views_$corner.spef $views/$top.spef
}

# -----------------------------------------------------------------------------
# Abstract with the reserved tracks open
# -----------------------------------------------------------------------------
# The bloated abstract blocks every occupied layer over the whole die. Its
# reserved layer is blocked instead by strips between the reserved tracks, so
# that each track stays open to the SoC router by the layer's width and
# spacing.
if {$::env(VIEW_EXTRAS)} {
  set settings {}
  set settings_file [open $flow_dir/settings]
  foreach line [split [read $settings_file] \n] {
    if {[regexp {^\s*([A-Z_][A-Z0-9_]*)\s*=\s*(\S+)} $line -> key value]} { dict set settings $key $value }
  }
  close $settings_file

  set dbu          [[ord::get_db_tech] getDbUnitsPerMicron]
  set die          [[ord::get_db_block] getDieArea]
  set layer        [[ord::get_db_tech] findLayer [dict get $settings RESERVED_LAYER]]
  set track_pitch  [expr {round([dict get $settings RESERVED_PITCH_UM] * $dbu) * [dict get $settings RESERVED_EVERY]}]
  set keep_out     [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set centre       [expr {[$die xMin] + round([dict get $settings RESERVED_OFFSET_UM] * $dbu)}]
  set left         [$die xMin]
  set strips       [list "    LAYER [$layer getName] ;"]
  while {$left < [$die xMax]} {
    set right [expr {min($centre - $keep_out, [$die xMax])}]
    if {$right > $left} {
      lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {($left - [$die xMin]) / double($dbu)}] 0.0 \
        [expr {($right - [$die xMin]) / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    }
    set left [expr {$centre + $keep_out}]
    incr centre $track_pitch
  }

  write_abstract_lef -bloat_occupied_layers $::env(BACKEND_BUILD)/views_bloated.lef
  set bloated [open $::env(BACKEND_BUILD)/views_bloated.lef]
  set abstract [open $views/$top.lef w]
  set section ""
  set skip 0
  foreach line [split [string trimright [read $bloated]] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set section OBS }
    if {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set skip [expr {$name eq [$layer getName]}] }
    if {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
      puts $abstract [join $strips \n]
      set section ""
      set skip 0
    }
    if {!$skip} { puts $abstract $line }
  }
  close $bloated
  close $abstract
  puts "[expr {[llength $strips] - 1}] [$layer getName] obstruction strips between the reserved tracks"
}
