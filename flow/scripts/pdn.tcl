# -----------------------------------------------------------------------------
# pdn.tcl  Power grid of hillstar_mxu
# -----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, its M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries the grid only on free tracks. A reserved track (i divisible by
# 3) is followed by straps on tracks 3k+1 and 3k+2, one track wide each, and
# the pitch is a multiple of 0.192 um, so no strap touches a reserved track.
# The offset names the centre of the first strap.
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set m7_first  [expr {0.080 + 0.192 * ceil(($core_left - 0.080) / 0.192)}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 5.376 \
  -offset [expr {$m7_first - $core_left}]

# Top straps, pitch sized for the 2% static drop with every bank active
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.48 -pitch 20.16 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.48 -pitch 20.16 -offset 4.0

# Default via arrays break the deck's V6 and V8 spacing, so cut pitches are set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks, M5 straps across their horizontal M4 supply stripes
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY} -halo {2 2 2 2}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen
