# ----------------------------------------------------------------------------
# mrx_lane.sdc : clocks, ports and crossings of the lane partition
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_lane -period $lane_period [get_ports clk_lane]

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 56 [get_clocks clk_lane]
set_clock_uncertainty -hold   8 [get_clocks {clk_core clk_lane}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/common.sdc

# ============================================================================
# Antenna interface (clk_lane)
# ============================================================================

set antenna_inputs [get_ports {lane_data[*] lane_valid}]

set outside [at_mean_arrival clk_lane]
set_input_delay {*}$outside -max 850 $antenna_inputs
set_input_delay {*}$outside -min 0   $antenna_inputs

# rst_lane_n is asynchronous at assertion and feeds only the lane's reset
# synchroniser. It is tied to clk_lane so that the path has a clock, then
# bounded to one lane period with no hold check.
set_input_delay -clock clk_lane 0 [get_ports rst_lane_n]
set_max_delay -ignore_clock_latency $lane_period -from [get_ports rst_lane_n]
# No hold relation between a raw reset and its clock
set_false_path -hold -from [get_ports rst_lane_n]

# ============================================================================
# Core interface (clk_core)
# ============================================================================

# Every core-side port meets a boundary register of the top within one core
# cycle. Inputs arrive 40% into the cycle, and outputs must leave by 40%, so
# the top keeps 60% of the cycle on the way out.
set core_inputs [get_ports {
  core_rst_n
  fifo_pop
  fifo_frame
  coef_data[*]
  perr_data[*]
  perr_valid
  cfg_link
  cfg_frame_gap[*]
  cfg_loop_en
  cfg_kp_shift[*]
  cfg_ki_shift[*]
}]
set core_outputs [get_ports {
  fifo_level[*]
  fifo_start
  derot_data[*]
  derot_valid
  psum_data[*]
  psum_valid
  sts_overflow
  sts_align_err
  sts_lane_reset
}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay  {*}$outside -min 0                            $core_inputs
set_output_delay {*}$outside -max [expr {0.60 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0                            $core_outputs

# ============================================================================
# Scan interface
# ============================================================================

# Chains 0 to 2 run on clk_core and chain 3 on clk_lane. Each end has 30% of
# its clock period outside the lane.
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max [expr {0.30 * $core_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$outside -min 0                            [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -min 0                            [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

set outside [at_mean_arrival clk_lane]
set_input_delay  {*}$outside -max [expr {0.30 * $lane_period}] [get_ports {scan_in[3]}]
set_input_delay  {*}$outside -min 0                            [get_ports {scan_in[3]}]
set_output_delay {*}$outside -max [expr {0.30 * $lane_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$outside -min 0                            [get_ports {scan_out[3]}]

# ============================================================================
# Crossings between clk_lane and clk_core
# ============================================================================

# The two clocks are asynchronous. Each crossing below is bounded to one core
# period, the smaller of the two, with clock latency left out, and has no
# hold relation.

# Gray write pointer, write-side reset and overflow toggle into clk_core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_lane] -to [get_cells {
  u_fifo.u_write_pointer_sync.meta*
  u_fifo.u_write_reset_sync.meta*
  u_fifo.u_overflow_sync.meta*
}]
# No hold relation across asynchronous clocks
set_false_path -hold -from [get_clocks clk_lane] -to [get_cells {
  u_fifo.u_write_pointer_sync.meta*
  u_fifo.u_write_reset_sync.meta*
  u_fifo.u_overflow_sync.meta*
}]

# Gray read pointer, core reset and link enable into clk_lane
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_cells {
  u_fifo.u_read_pointer_sync.meta*
  u_fifo.u_core_reset_sync.meta*
  u_fifo.u_link_sync.meta*
}]
# No hold relation across asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {
  u_fifo.u_read_pointer_sync.meta*
  u_fifo.u_core_reset_sync.meta*
  u_fifo.u_link_sync.meta*
}]

# FIFO words are read only after the synchronised write pointer has passed
# them, at least two core cycles after the write.
set_max_delay -ignore_clock_latency $core_period -from [get_cells u_fifo.memory*] -to [get_clocks clk_core]
# A word is stable while it is read, so it has no hold check
set_false_path -hold -from [get_cells u_fifo.memory*] -to [get_clocks clk_core]

# The frame gap is held while cfg_link is high and copied on the synchronised
# rising edge of the link enable, two lane cycles after it settles.
set_max_delay -ignore_clock_latency $core_period -from [get_cells frame_gap_q*] -to [get_cells {
  u_fifo.gap_length*
  u_fifo.gap_remaining*
}]
# The gap is stable when it is copied, so it has no hold check
set_false_path -hold -from [get_cells frame_gap_q*] -to [get_cells {
  u_fifo.gap_length*
  u_fifo.gap_remaining*
}]
