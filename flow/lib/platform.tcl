# ----------------------------------------------------------------------------
# platform.tcl : ASAP7 kit files and cell choices
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ============================================================================
# Threshold flavours
# ============================================================================

# The first flavour gives the flops, ties, taps and clock buffers. Repair
# may also swap cells to the flavours in REPAIR_VT, which synthesis leaves
# out.
set vt_flavors R
if {[info exists ::env(VT)] && $::env(VT) ne ""} {
  set vt_flavors $::env(VT)
}
set vt_primary [lindex $vt_flavors 0]
if {[info exists ::env(REPAIR_VT)]} {
  lappend vt_flavors {*}$::env(REPAIR_VT)
}

# ============================================================================
# Physical views
# ============================================================================

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names {fakeram_256x64 fakeram_256x128}
set macro_lefs  {}
foreach macro $macro_names {
  lappend macro_lefs $lef_dir/$macro.lef
}

# ============================================================================
# Timing views by corner
# ============================================================================

# The fakeram macros ship one typical view, used at every corner.
set corner_codes {ss SS tt TT ff FF}
foreach {corner_name code} $corner_codes {
  set liberty_files($corner_name) {}
  foreach vt $vt_flavors {
    lappend liberty_files($corner_name) \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }
}
set sequential_liberty_ss $lib_dir/asap7sc7p5t_SEQ_${vt_primary}VT_SS_nldm_220123.lib
set macro_liberty_files {}
foreach macro $macro_names {
  lappend macro_liberty_files $lib_dir/$macro.lib
}

# ============================================================================
# Cells
# ============================================================================

set site_name   asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_$vt_primary
set tie_high    [list TIEHIx1_ASAP7_75t_$vt_primary H]
set tie_low     [list TIELOx1_ASAP7_75t_$vt_primary L]
set buffer_cell [list BUFx2_ASAP7_75t_$vt_primary A Y]

# DFFHQx4 has no scan twin, so flops map to DFFHQN only.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFL*
  DFFASR*
  DHL*
  DLL*
}

set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
