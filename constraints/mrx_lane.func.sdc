# ----------------------------------------------------------------------------
# mrx_lane.func.sdc : functional-mode constraints of the lane partition
# ----------------------------------------------------------------------------

set core_period 941
set lane_period 1882

# Scan shift off, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# Test mode off in functional operation
set_case_analysis 0 [get_ports test_mode]

source constraints/mrx_lane.sdc
