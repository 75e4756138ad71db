# ----------------------------------------------------------------------------
# save.tcl : stage databases
# ----------------------------------------------------------------------------

# Write through a temporary file so that an interrupted run never leaves a
# partial database for make to take as finished.
proc save_stage {name} {
  set database $::build_dir/$name.odb
  write_db $database.partial
  file rename -force $database.partial $database
}
