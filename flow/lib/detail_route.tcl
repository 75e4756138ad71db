# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and antennas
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

read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $sdc_files
source flow/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Detailed route
# ============================================================================

set route_arguments [list \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
  -droute_end_iter 64 -or_seed 1 -verbose 1 \
  -output_drc $report_dir/5_route_drc.rpt]
detailed_route {*}$route_arguments

# Diodes where a net still breaks the ratio, then the changed nets again
set rounds 0
while {[check_antennas -report_file $report_dir/5_route_antennas.rpt] > 0 && $rounds < 3} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route {*}$route_arguments
  incr rounds
}
check_route_markers $report_dir/5_route_drc.rpt

global_connect
save_stage 5_2_droute
