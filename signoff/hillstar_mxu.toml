# ------------------------------------------------------------------
# hillstar_mxu.toml  Hillstar-MXU 800 MHz block sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/hillstar_mxu.limits.toml", "signoff/hillstar_mxu.common.toml"]
design  = "design.json"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
# The grade's file gives the core clock period that both modes take.

[[mode]]
name = "func"
sdc  = ["flow/constraints/grade_800.sdc", "flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/grade_800.sdc", "flow/constraints/shift.sdc"]

# ------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"
