# ------------------------------------------------------------------
# hillstar_mxu_900.toml  Hillstar-MXU 900 MHz grade sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/hillstar_mxu_900.limits.toml", "signoff/hillstar_mxu.common.toml"]
design  = "build/900/design.json"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
# The grade's file gives the core clock period that both modes take.

[[mode]]
name = "func"
sdc  = ["flow/constraints/grade_900.sdc", "flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/grade_900.sdc", "flow/constraints/shift.sdc"]

# ------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------

[files]
synth = "build/900/flow/synth.v"
odb   = "build/900/flow/final.odb"
gds   = "build/900/flow/final.gds"
