# ----------------------------------------------------------------------------
# corners.tcl : SS, TT and FF corners and their Liberty views
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl

define_corners {*}$corners
foreach corner_name $corners {
  foreach liberty [concat $liberty_files($corner_name) $macro_liberty_files] {
    read_liberty -corner $corner_name $liberty
  }
  if {[info exists block_liberty($corner_name)]} {
    read_liberty -corner $corner_name $block_liberty($corner_name)
  }
}
