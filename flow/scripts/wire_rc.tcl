# -----------------------------------------------------------------------------
# wire_rc.tcl  Wire parasitics for placement and global-route estimates
# -----------------------------------------------------------------------------
# The platform's layer values, with the capacitance fitted to the sign-off
# extraction of run 07 (run 08). Extraction gave 1.28 times the estimated
# capacitance on the worst paths. The platform's resistance stays on M2 to
# M4, where the worst paths' long nets came out above the fit.
source $::env(PLATFORM_DIR)/setRC.tcl

set_layer_rc -layer M2 -resistance 4.62e-02 -capacitance 2.03e-01
set_layer_rc -layer M3 -resistance 3.63e-02 -capacitance 1.77e-01
set_layer_rc -layer M4 -resistance 2.03e-02 -capacitance 2.26e-01
set_layer_rc -layer M5 -resistance 1.90e-02 -capacitance 2.01e-01
set_layer_rc -layer M6 -resistance 1.19e-02 -capacitance 2.21e-01
set_layer_rc -layer M7 -resistance 1.25e-02 -capacitance 1.66e-01

# Averages over the routed signal and clock nets of run 07. The clock value
# replaces the platform's 51 ohm/um, since the tree's wires are not on M1,
# and is 1.4 times that average because the routed upper tree nets came out
# 1.3 to 1.6 times as long as estimated. Balanced on the plain average, the
# long branches were late, and the register skew rose from 69.6 ps after
# the tree to 93.0 ps at global route (run 22). On the same placement the
# tree built at 1.4 times gave 62.3 ps there, and at 1.6 times 86.7 ps.
set_wire_rc -signal -resistance 3.23e-02 -capacitance 2.02e-01
set_wire_rc -clock  -resistance 3.60e-02 -capacitance 2.72e-01

# M8 and M9 carry power only, at the extraction rules' resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
