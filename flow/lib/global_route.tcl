# ----------------------------------------------------------------------------
# global_route.tcl : global routing, repair and antennas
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

read_db $build_dir/4_clock.odb
set ::clock_tree_built 1
read_constraints $sdc_files
source flow/lib/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Global route
# ============================================================================

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# A block may settle its clock trees on the routed wires before repair.
if {[file exists flow/$block/route_clock.tcl]} {
  source flow/$block/route_clock.tcl
}

# ============================================================================
# Repair on routed wires
# ============================================================================

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ============================================================================
# Antennas
# ============================================================================

repair_antennas -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/5_1_antennas.rpt

estimate_parasitics -global_routing
check_constrained
check_supplies

report_stage 5_1_grt
save_stage 5_1_grt
