# ----------------------------------------------------------------------------
# clock_repair.tcl : timing repair on the top's built trees
# ----------------------------------------------------------------------------

set block      mrx_top
set build_dir  build/$block
set report_dir $build_dir/reports

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/save.tcl
source flow/lib/clock_tree.tcl
source flow/$block/setup.tcl

set_thread_count $::env(THREADS)

set corners {ss ff}
source flow/lib/corners.tcl

read_db $build_dir/4_1_tree.odb
set ::clock_tree_built 1
read_constraints $sdc_files
source flow/lib/rc.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained
check_supplies

report_stage 4_clock
set gates [lmap lane {0 1 2 3} {set gate u_gate_lane$lane.u_icg}]
foreach {gate flop} $region_gates {
  lappend gates $gate
}
report_gates $report_dir/4_clock.gates.rpt $gates
canonical_net_order
save_stage 4_clock
