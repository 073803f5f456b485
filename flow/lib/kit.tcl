# ============================================================================
# kit.tcl : ASAP7 kit files, corners and cell lists
# ============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir   $::env(FLOW_KIT_DIR)/lib

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------
# The first flavour gives the flip-flops and clock buffers.
set vt_list       {L R SL}
set vt_primary    [lindex $vt_list 0]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs    [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves every corner.
set corner_names  {SS FF TT}
set corner_role   {SS slow FF fast TT typical}
set macro_names   {fakeregfile_128x64 fakeregfile_64x64}

proc kit_macro_libs {corner} {
  global kit_lib_dir macro_names
  return [lmap name $macro_names {string cat $kit_lib_dir/$name _$corner .lib}]
}

proc kit_corner_libs {corner} {
  global kit_lib_dir vt_list
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set libs {}
  foreach vt $vt_list {
    dict for {group date} $dates {
      lappend libs $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib
    }
  }
  return $libs
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so the flops are mapped to DFFHQN and swapped
# to SDFH later. Scan flops and clock gates are only placed by hand.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

set tie_hi_cell   TIEHIx1_ASAP7_75t_$vt_primary
set tie_lo_cell   TIELOx1_ASAP7_75t_$vt_primary
set buffer_cell   BUFx2_ASAP7_75t_$vt_primary
set tap_cell      TAPCELL_ASAP7_75t_$vt_primary
set lockup_cell   DLLx1_ASAP7_75t_$vt_primary
set site_name     asap7sc7p5t
set row_height    0.270
set site_width    0.054
