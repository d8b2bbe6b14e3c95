# -----------------------------------------------------------------------------
# func.sdc  Functional mode constraints of hillstar_mxu
# -----------------------------------------------------------------------------
# Units are ps and fF. The core clock period, core_period, comes from the
# grade's file (flow/constraints/grade_800.sdc or grade_900.sdc), read first.
if {![info exists core_period]} { error "func.sdc: read a grade's period file first" }

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# The implementation flow leaves scan_en free, so that shift paths get hold
# repair and the enable tree is timed (below). Sign-off times the functional
# mode with both low.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional operation keeps every scan flip-flop on its D input
  set_case_analysis 0 [get_ports scan_en]
}
# Functional operation uses the synchronized resets and enabled banks. The
# flow holds it too, because test_mode only selects the reset bypass, the bank
# disable and the clock gates' test enable, none of which carries shift data.
set_case_analysis 0 [get_ports test_mode]

# Each domain's reset asserts asynchronously and clears every register that
# it reaches in its own domain, the core reset also the interconnect's
# handshake through the gated outputs. A fall at any time therefore ends in
# the cleared state, and only the clocked release is timed: the clear arc of
# each second synchronizer stage is disabled. Registers that take a fall at
# different edges never pass a register write that no flit carried to the
# core: of the ring node's write registers only the toggle reads the reset
# and ring_in_valid, index and data load every flit to a core register, and
# the reset clears all three together from a register that samples it
# (specification, section 2.3). The ring reset reaches the core registers,
# which keep running through it, only through a two-stage synchronizer on
# clk (u_regs/u_ring_reset_sync), timed as a crossing.
set_disable_timing -from RESETN -to QN [get_cells {u_core_reset/stage2_reg u_ring_reset/stage2_reg}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# -----------------------------------------------------------------------------
# clk: AXI4 manager and instruction port
# -----------------------------------------------------------------------------
set axi_inputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid
                           axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid
                           instr_valid instr_data[*]}]
set_input_delay {*}$core_clock -max 560 $axi_inputs
set_input_delay {*}$core_clock -min 0   $axi_inputs

set axi_outputs [get_ports {axi_awaddr[*] axi_awlen[*] axi_awvalid
                            axi_wdata[*] axi_wlast axi_wvalid axi_bready
                            axi_araddr[*] axi_arlen[*] axi_arvalid axi_rready
                            instr_ready}]
set_output_delay {*}$core_clock -max 560 $axi_outputs
set_output_delay {*}$core_clock -min 0   $axi_outputs

# -----------------------------------------------------------------------------
# clk: completion interrupt
# -----------------------------------------------------------------------------
set_output_delay {*}$core_clock -max 500 [get_ports irq]
set_output_delay {*}$core_clock -min 0   [get_ports irq]

# -----------------------------------------------------------------------------
# clk: reset and test ports
# -----------------------------------------------------------------------------
set core_controls [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2]
                              scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 560 $core_controls
set_input_delay {*}$core_clock -min 0   $core_controls

set_output_delay {*}$core_clock -max 560 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]

# scan_en changes only between the last shift cycle and capture, at the 10 ns
# shift period. The flow gives it the shift mode's budget of 4,000 ps and that
# period in place of the core period, so that the enable tree is repaired
# against the check that the shift mode makes at sign-off.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# ring_clk: register ring
# -----------------------------------------------------------------------------
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 8000 $ring_inputs
set_input_delay {*}$ring_clock -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 8000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# ring_clk: resets, test mode and the head of scan chain 7
# -----------------------------------------------------------------------------
# test_mode also reaches ring_out_valid through the ring reset, so it is timed
# against ring_clk. Its paths into the core fall under the crossing bound
# below, one core period including the 560 ps budget.
set ring_controls [get_ports {ring_rst_n test_mode scan_in[7]}]
set_input_delay {*}$ring_clock -max 560 $ring_controls
set_input_delay {*}$ring_clock -min 0   $ring_controls

# -----------------------------------------------------------------------------
# Crossings and asynchronous resets
# -----------------------------------------------------------------------------
# Ring to core data passes two-flop synchronizers and toggle handshakes, which
# tolerate any delay shorter than one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizer's first stage may capture either value, so hold is not checked
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring data passes the same synchronizers in the other direction
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The synchronizer's first stage may capture either value, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Both resets assert the reset synchronizers asynchronously and are released
# through them, so one core period bounds the paths to the reset pins.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers -async_pins]
# An asynchronous reset has no defined arrival relative to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [all_registers -async_pins]
