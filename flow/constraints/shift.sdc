# -----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of hillstar_mxu
# -----------------------------------------------------------------------------
# Units are ps and fF. The core clock period, core_period, comes from the
# grade's file (flow/constraints/grade_800.sdc or grade_900.sdc), read first:
# it bounds the crossings below.
if {![info exists core_period]} { error "shift.sdc: read a grade's period file first" }

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# Test mode hands the resets to the tester, keeps the banks disabled and
# opens the clock gates. scan_en is left free, so that its change between the
# last shift cycle and capture is timed with the other inputs.
set_case_analysis 1 [get_ports test_mode]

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
# clk: scan enable, scan chains 0 to 6 and the core ports
# -----------------------------------------------------------------------------
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] instr_valid instr_data[*]
                            axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
                            axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0    $core_inputs

set core_outputs [get_ports {scan_out[*] instr_ready irq axi_awaddr[*] axi_awlen[*]
                             axi_awvalid axi_wdata[*] axi_wlast axi_wvalid axi_bready
                             axi_araddr[*] axi_arlen[*] axi_arvalid axi_rready}]
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# -----------------------------------------------------------------------------
# ring_clk: head of scan chain 7 and the ring ports
# -----------------------------------------------------------------------------
set ring_inputs [get_ports {ring_rst_n scan_in[7] ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Crossings and resets
# -----------------------------------------------------------------------------
# Chain 7 passes from the ring flip-flops through a lockup latch into core
# flip-flops. The latch holds the data for half a ring_clk period, and the
# functional crossings are synchronizers, so one core period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold across the lockup latch is ensured by its half-period transparency
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring data passes two-flop synchronizers. The bound starts at the
# core's registers, so scan_en, a clk input that also reaches the 165 scan
# flip-flops of the ring, keeps its budget there at the shift period.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
# The synchronizer's first stage may capture either value, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The tester holds both resets inactive for the whole shift. Test mode hands
# them straight to the registers, so they are constants here.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
