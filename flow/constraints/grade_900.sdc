# -----------------------------------------------------------------------------
# grade_900.sdc  Core clock period of the 900 MHz grade, level hillstar_mxu_900
# -----------------------------------------------------------------------------
# Read ahead of func.sdc or shift.sdc, which take the core clock period and
# the crossing bounds from this one variable. The flow takes the synthesis
# target from it too. Units are ps.
set core_period 1111
