# -----------------------------------------------------------------------------
# grade_800.sdc  Core clock period of the 800 MHz block, level hillstar_mxu
# -----------------------------------------------------------------------------
# Read ahead of func.sdc or shift.sdc, which take the core clock period and
# the crossing bounds from this one variable. The flow takes the synthesis
# target from it too. Units are ps.
set core_period 1250
