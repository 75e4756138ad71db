# ----------------------------------------------------------------------------
# clock.tcl : lane clock trees and timing repair
# ----------------------------------------------------------------------------

set block      mrx_lane
set build_dir  build/$block
set report_dir $build_dir/reports

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/save.tcl
source flow/$block/setup.tcl

set_thread_count 4

set corners {ss ff}
source flow/lib/corners.tcl

read_db $build_dir/3_place.odb
read_constraints $sdc_files
source flow/lib/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Trees
# ============================================================================

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable
repair_clock_nets
detailed_placement

# The SDC propagates the clocks and counts port delays from the mean clock
# arrival once the tree exists, so it is read again here.
set ::clock_tree_built 1
read_constraints $sdc_files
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
save_stage 4_clock
