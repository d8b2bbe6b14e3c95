# -----------------------------------------------------------------------------
# libraries.tcl  ASAP7 views for the OpenROAD stages
# -----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# Physical views
if {![ord::db_has_tech]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x64.lef
}

# Timing views, slow and fast corners, LVT only until timing repair
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_LVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_LVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_LVT_${tag}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib

  # The bank has a typical view only, read at both corners.
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
