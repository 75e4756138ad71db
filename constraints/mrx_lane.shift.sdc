# ----------------------------------------------------------------------------
# mrx_lane.shift.sdc : scan-shift constraints of the lane partition
# ----------------------------------------------------------------------------

set core_period 10000
set lane_period 10000

# scan_en selects every scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test mode on during scan shift
set_case_analysis 1 [get_ports test_mode]

source constraints/mrx_lane.sdc
