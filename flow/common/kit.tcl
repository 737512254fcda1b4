# ============================================================================
# kit.tcl : ASAP7 file lists shared by every tool
# ============================================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM

# Technology and cell abstracts
set tech_lef      $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lef_lvt  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set cell_lef_slvt $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Macros of the lane
set macro_names {
  fakeregfile_32x46
  fakeregfile_64x64
  fakeregfile_128x64
  fakeram_256x128
  fakeram_256x64
}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $kit_dir/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# Liberty of one flavour at one corner
proc kit_liberty {flavour corner} {
  set files {}
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend files $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
  }
  return $files
}
set liberty_lvt_ss  [kit_liberty LVT SS]
set liberty_slvt_ss [kit_liberty SLVT SS]
set liberty_seq_lvt_ss [lindex $liberty_lvt_ss end]

# Cell roles
set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_L
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}
set buffer_cell  {BUFx2_ASAP7_75t_L A Y}

# Kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# fractional drives are barred by the platform for routability.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}

# Flop to scan twin
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
