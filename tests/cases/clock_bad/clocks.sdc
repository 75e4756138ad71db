# ----------------------------------------------------------------------------
# clocks.sdc : the lane's two clocks on the clock report's bad case
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 941  [get_ports clk_core]
create_clock -name clk_lane -period 1882 [get_ports clk_lane]
set_propagated_clock [all_clocks]

source constraints/common.sdc
