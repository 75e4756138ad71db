# ----------------------------------------------------------------------------
# eco_reroute.tcl : an ECO stage's full reroute, in a session of its own
# ----------------------------------------------------------------------------

# Called by eco_route_fresh_session (eco_route.tcl) with BLOCK and
# ECO_STAGE set: reads the stage's database, whose signal nets have guides
# and no wires, routes every one of them, and saves the stage, as
# detail_route.tcl does after global routing.

set block      $::env(BLOCK)
set stage      $::env(ECO_STAGE)
set build_dir  build/$block
set report_dir $build_dir/reports

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/save.tcl
source flow/$block/setup.tcl
source flow/lib/eco_procs.tcl

set_thread_count $::env(THREADS)

set corners {ss ff}
source flow/lib/corners.tcl

read_db $build_dir/${stage}.unrouted.odb
set ::clock_tree_built 1
read_constraints $sdc_files
source flow/lib/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

eco_detailed_route $stage $antenna_margin
save_stage $stage
