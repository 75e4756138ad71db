# ----------------------------------------------------------------------------
# mrx_top.tight.sdc : functional constraints with clk_core cut to 700 ps
# ----------------------------------------------------------------------------

# The core clock is 241 ps shorter than the specification's, so flat timing
# must report negative setup slack.
set core_period 700
set lane_period 1882
set fab_period  4000

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/mrx_top.sdc
