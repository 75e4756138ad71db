# ----------------------------------------------------------------------------
# final.tcl : final database, DEF and netlist for streaming
# ----------------------------------------------------------------------------

set block      $::env(BLOCK)
set build_dir  build/$block
set report_dir $build_dir/reports

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/save.tcl
source flow/$block/setup.tcl

set_thread_count $::env(THREADS)

set corners {ss ff}
source flow/lib/corners.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc_files

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
check_supplies
check_antennas -report_file $report_dir/6_final_antennas.rpt

# ============================================================================
# Views
# ============================================================================

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
save_stage 6_final

# Timing on extracted wires, the same parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
