# -----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis of hillstar_mxu to ASAP7 LVT
# -----------------------------------------------------------------------------
yosys -import

set build   $::env(FLOW_BUILD)
set top     $::env(DESIGN_TOP)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Cell libraries, slow corner, LVT only
set cell_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set seq_lib  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set bank_lib $lib_dir/fakeram_256x64.lib

foreach lib [concat $cell_libs [list $bank_lib]] {
  read_liberty -lib $lib
}

# Cells kept out of mapping. DFFHQx4 has no scan twin, and the scan and
# clock gate cells are placed only by the flow's own mapping.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# RTL, package first
read_slang -D SYNTHESIS -D MXU_LANES=$::env(MXU_LANES) \
  --keep-hierarchy --ignore-assertions --top $top \
  --blackboxed-module mxu_clock_gate \
  --blackboxed-module fakeram_256x64 \
  {*}$::env(RTL_FILES)
setattr -unset init

# Clock gate wrapper as an ICG cell
read_verilog -overwrite $::env(FLOW_DIR)/synth/mxu_clock_gate.v
hierarchy -check -top $top

# Coarse synthesis, hierarchy kept
# The steps of synth -run :fine are written out so that every register keeps
# its RTL partner for the equivalence proof: no FSM recoding, no register
# copied into a read port, and -keepdc, which keeps equal and constant
# flip-flops apart since their start value is unknown.
hierarchy -check -top $top
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean

# Fine synthesis with parallel-prefix carries in place of the stock adder map
opt -fast -full -keepdc
memory_map
opt -full -keepdc
# Constant registers on the free-running clock are dropped. Gated or
# enabled ones stay, since the RTL holds their start value until loaded.
opt_dff w:clk {%co:+[CLK]} {t:$dff} %i
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
hierarchy -check
stat
check

# Registers named after the signal they hold
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*LATCH*
opt -purge -keepdc

# Flip-flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic mapping for delay
setundef -zero
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
# The stock script's SAT sweeping (fraig, scorr) stalls for many minutes on
# the multiplier arrays, so a sweep-free delay script is given instead.
set abc_script "+strash;dc2;strash;&get -n;&dch -f;&nf {D};&put;buffer;upsize {D};dnsize {D};stime -p"
abc -D $::env(CLOCK_PERIOD_PS) -script $abc_script -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $build/synth_check.rpt check -assert -mapped
tee -o $build/synth_stat.rpt stat {*}$liberty_args -liberty $bank_lib
tee -q -o $build/synth_stat.json stat -json {*}$liberty_args -liberty $bank_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
