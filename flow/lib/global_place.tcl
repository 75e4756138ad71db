# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement and scan stitching
# ----------------------------------------------------------------------------

set block      $::env(BLOCK)
set build_dir  build/$block

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/save.tcl
source flow/$block/setup.tcl

set_thread_count 4

# Design and constraints
set corners {ss}
source flow/lib/corners.tcl

read_db $build_dir/2_floorplan.odb
read_constraints $sdc_files
source flow/lib/rc.tcl

# The functional SDC holds scan_en and test_mode at 0, and the resizer leaves
# a constant net alone. Free them so that their nets are buffered and shift
# paths are repaired like any other.
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Global placement
# ============================================================================

# The placer's timing passes rebuffer every net. Synthesis buffers are taken
# out first, because stripping them there is what makes the first pass slow.
remove_buffers
buffer_ports
global_placement -timing_driven -density $place_density {*}$place_arguments

# ============================================================================
# Scan chains
# ============================================================================

# The resizer keeps the drivers it found in the placer's timing passes, and
# repair_design crashes on a cell removed since then and misses one added.
# The chains are therefore stitched last in this session and repaired in the
# next.
source flow/lib/stitch.tcl
save_stage 3_1_gplace
