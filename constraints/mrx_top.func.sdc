# ----------------------------------------------------------------------------
# mrx_top.func.sdc : functional-mode constraints of the top level
# ----------------------------------------------------------------------------

set core_period 941
set lane_period 1882
set fab_period  4000

# Scan shift off, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# Test mode off in functional operation
set_case_analysis 0 [get_ports test_mode]

source constraints/mrx_top.sdc
