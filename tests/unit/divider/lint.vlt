`verilator_config
// The shared package declares encodings for every unit, and the divider
// decodes only its own fields of the instruction bus.
lint_off -rule UNUSEDPARAM -file "*/mxu_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/mxu_divider.sv" -match "*issue_instr*"
