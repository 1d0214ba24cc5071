# ASAP7 kit views, read in place from the platform

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set memory_lef $platform/lef/fakeram7_64x256.lef

# The memory has a typical view only, used at every corner
set memory_lib $lib_dir/fakeram7_64x256.lib

# Kit Liberty of one corner (SS, TT, FF) for the flavours given (R, L, SL)
proc corner_libs {corner flavours} {
  global lib_dir
  set libs {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L
