# ----------------------------------------------------------------------------
# place.tcl : design repair and detailed placement
# ----------------------------------------------------------------------------

set block      $::env(BLOCK)
set build_dir  build/$block
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/save.tcl
source flow/$block/setup.tcl

set_thread_count 4

# Design and constraints
set corners {ss}
source flow/lib/corners.tcl

read_db $build_dir/3_1_gplace.odb
read_constraints $sdc_files
source flow/lib/rc.tcl

# Shift paths repaired too, as in global placement
unset_case_analysis [get_ports {scan_en test_mode}]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Design repair
# ============================================================================

estimate_parasitics -placement
repair_design

# Setup repair at placement, on estimated wires, takes the worst paths to
# within a few picoseconds before the tree; the second repair_design fixes
# the slew and capacitance that the new drivers leave.
repair_timing -setup
repair_design

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Checks and reports

# Read the SDC again to restore its case analysis for the checks and reports.
read_constraints $sdc_files
estimate_parasitics -placement
check_constrained
check_supplies
check_macros $macro_orients

report_stage 3_place
save_stage 3_place
