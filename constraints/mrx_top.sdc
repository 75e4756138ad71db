# ----------------------------------------------------------------------------
# mrx_top.sdc : clocks, ports and crossings of the top level
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
foreach lane $lanes {
  create_clock -name clk_lane$lane -period $lane_period [get_ports clk_lane$lane]
}
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

set_clock_uncertainty -setup  28 [get_clocks clk_core]
set_clock_uncertainty -setup  56 [get_clocks clk_lane*]
set_clock_uncertainty -setup 120 [get_clocks clk_fab]
set_clock_uncertainty -hold    8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/common.sdc

# The fakeram macros have a typical view only, used at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ============================================================================
# Core clock: reset and LLR streams
# ============================================================================

set llr_outputs [get_ports {llr*_data[*] llr*_valid}]

set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 470 $llr_outputs
set_output_delay {*}$outside -min 0   $llr_outputs

# rst_core_n is asynchronous at assertion and feeds only the core reset
# synchroniser. It is tied to clk_core so that the path has a clock, then
# bounded to one core period with no hold check.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# No hold relation between a raw reset and its clock
set_false_path -hold -from [get_ports rst_core_n]

# ============================================================================
# Lane clocks: antenna inputs and resets
# ============================================================================

# Each lane's ports run straight to the partition pins beside them, which
# are registered inside the lane. The budget counts from the mean clock
# arrival at those registers. Where the lanes enter as timing views, the
# mean is taken at each lane's clock pin, ahead of the lane's own tree, so
# the lane's own mean clk_lane arrival at SS is added to the latest arrival
# (run 026: 222.2 ps in the slow view), which errs late at the other
# corners. The earliest arrival stays at the clock pin, since sign-off
# holds a written minimum to at most 0, and hold at these inputs is timed
# that much early where the lanes are views. Flat timing sees the registers
# and takes the budget alone. The top's clock stage stops when the figure
# differs from the lane's slow view.
set lane_register_arrival_max 222
foreach lane $lanes {
  set antenna_inputs [get_ports "lane${lane}_data\[*\] lane${lane}_valid"]
  set outside [at_mean_arrival clk_lane$lane]
  if {[llength [get_cells -quiet u_lane$lane/*]] == 0} {
    set_input_delay {*}$outside -max [expr {850 + $lane_register_arrival_max}] $antenna_inputs
  } else {
    set_input_delay {*}$outside -max 850 $antenna_inputs
  }
  set_input_delay {*}$outside -min 0 $antenna_inputs
}

# A raw lane reset feeds the reset synchroniser inside its lane and the
# top's two-stage watch of it on clk_core, which holds the lane's gate open.
# Each is tied to its lane clock, then bounded to one lane period with no
# hold check.
foreach lane $lanes {
  set_input_delay -clock clk_lane$lane 0 [get_ports rst_lane${lane}_n]
}
set_max_delay -ignore_clock_latency $lane_period -from [get_ports {rst_lane*_n}]
# No hold relation between a raw reset and its clock
set_false_path -hold -from [get_ports {rst_lane*_n}]

# ============================================================================
# Fabric clock: AHB-Lite slave and reset
# ============================================================================

set ahb_inputs  [get_ports {
  ahb_hsel
  ahb_haddr[*]
  ahb_htrans[*]
  ahb_hwrite
  ahb_hsize[*]
  ahb_hburst[*]
  ahb_hprot[*]
  ahb_hwdata[*]
  ahb_hready
}]
set ahb_outputs [get_ports {
  ahb_hrdata[*]
  ahb_hreadyout
  ahb_hresp
}]

set outside [at_mean_arrival clk_fab]
set_input_delay  {*}$outside -max 2000 $ahb_inputs
set_input_delay  {*}$outside -min 0    $ahb_inputs
set_output_delay {*}$outside -max 2000 $ahb_outputs
set_output_delay {*}$outside -min 0    $ahb_outputs

# rst_fab_n is HRESETn, asserted asynchronously and released synchronously
# to clk_fab. It feeds the fabric reset synchroniser and the data phase
# registers. It is tied to clk_fab so that the path has a clock, then bounded
# to one core period, well inside the AHB budget, with no hold check.
set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_fab_n]
# No hold relation between a raw reset and its clock
set_false_path -hold -from [get_ports rst_fab_n]

# ============================================================================
# Scan interface
# ============================================================================

# Bits 4j to 4j+3 of scan_in and scan_out carry lane j's chains, of which 0
# to 2 run on clk_core and 3 on that lane's clk_lane. Bit 16 is the top's
# chain on clk_fab, and bits 17 and up are its chains on clk_core. Each end
# has 30% of its clock period outside the die.
set fab_scan_bit 16

set core_scan_in  {}
set core_scan_out {}
foreach lane $lanes {
  foreach chain {0 1 2} {
    lappend core_scan_in  "scan_in\[[expr {4 * $lane + $chain}]\]"
    lappend core_scan_out "scan_out\[[expr {4 * $lane + $chain}]\]"
  }
}
for {set bit [expr {$fab_scan_bit + 1}]} {$bit < 32} {incr bit} {
  lappend core_scan_in  "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max [expr {0.30 * $core_period}] [get_ports $core_scan_in]
set_input_delay  {*}$outside -min 0                            [get_ports $core_scan_in]
set_output_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0                            [get_ports $core_scan_out]

foreach lane $lanes {
  set bit [expr {4 * $lane + 3}]
  set outside [at_mean_arrival clk_lane$lane]
  set_input_delay  {*}$outside -max [expr {0.30 * $lane_period}] [get_ports "scan_in\[$bit\]"]
  set_input_delay  {*}$outside -min 0                            [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$outside -max [expr {0.30 * $lane_period}] [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$outside -min 0                            [get_ports "scan_out\[$bit\]"]
}

set outside [at_mean_arrival clk_fab]
set_input_delay  {*}$outside -max [expr {0.30 * $fab_period}] [get_ports "scan_in\[$fab_scan_bit\]"]
set_input_delay  {*}$outside -min 0                           [get_ports "scan_in\[$fab_scan_bit\]"]
set_output_delay {*}$outside -max [expr {0.30 * $fab_period}] [get_ports "scan_out\[$fab_scan_bit\]"]
set_output_delay {*}$outside -min 0                           [get_ports "scan_out\[$fab_scan_bit\]"]

# ============================================================================
# Crossings between clk_fab and clk_core
# ============================================================================

# The two clocks are asynchronous. Each crossing below is bounded to one core
# period, the shorter of the two, with clock latency left out, and has no
# hold relation.

# Configuration and debug requests, status acknowledge into clk_core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fab] -to [get_cells {
  u_cfg_sync.u_cfg_req_sync.meta*
  u_cfg_sync.u_dbg_req_sync.meta*
  u_cfg_sync.u_sts_ack_sync.meta*
}]
# No hold relation across asynchronous clocks
set_false_path -hold -from [get_clocks clk_fab] -to [get_cells {
  u_cfg_sync.u_cfg_req_sync.meta*
  u_cfg_sync.u_dbg_req_sync.meta*
  u_cfg_sync.u_sts_ack_sync.meta*
}]

# Configuration and debug acknowledges, status request and the core reset
# mark into clk_fab
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_cells {
  u_cfg_sync.u_cfg_ack_sync.meta*
  u_cfg_sync.u_dbg_ack_sync.meta*
  u_cfg_sync.u_sts_req_sync.meta*
  u_cfg_sync.u_core_reset_sync.meta*
}]
# No hold relation across asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {
  u_cfg_sync.u_cfg_ack_sync.meta*
  u_cfg_sync.u_dbg_ack_sync.meta*
  u_cfg_sync.u_sts_req_sync.meta*
  u_cfg_sync.u_core_reset_sync.meta*
}]

# The held configuration bus and pass toggle are stable from the request's
# rise until the acknowledge returns, and the core loads them on the
# synchronised request, two core cycles after it rises.
set_max_delay -ignore_clock_latency $core_period -from [get_cells {
  u_cfg_sync.config_bus*
  u_cfg_sync.pass_toggle*
}] -to [get_clocks clk_core]
# The bus is stable when it is loaded, so it has no hold check
set_false_path -hold -from [get_cells {
  u_cfg_sync.config_bus*
  u_cfg_sync.pass_toggle*
}] -to [get_clocks clk_core]

# The debug request fields are held in the fabric registers while the
# request is high, and the core copies them on the synchronised request.
set_max_delay -ignore_clock_latency $core_period -from [get_cells {
  u_ctrl_regs.reg_dbg_write*
  u_ctrl_regs.reg_dbg_store*
  u_ctrl_regs.reg_dbg_macro*
  u_ctrl_regs.reg_dbg_row*
  u_ctrl_regs.reg_dbg_data*
}] -to [get_clocks clk_core]
# The fields are stable when they are copied, so they have no hold check
set_false_path -hold -from [get_cells {
  u_ctrl_regs.reg_dbg_write*
  u_ctrl_regs.reg_dbg_store*
  u_ctrl_regs.reg_dbg_macro*
  u_ctrl_regs.reg_dbg_row*
  u_ctrl_regs.reg_dbg_data*
}] -to [get_clocks clk_core]

# The status bus and the debug read data are held in core registers until
# the fabric side, on its synchronised request or acknowledge, has taken
# them.
set_max_delay -ignore_clock_latency $core_period -from [get_cells {
  u_cfg_sync.status_bus*
  u_cfg_sync.dbg_buffer*
}] -to [get_clocks clk_fab]
# Both are stable when they are taken, so they have no hold check
set_false_path -hold -from [get_cells {
  u_cfg_sync.status_bus*
  u_cfg_sync.dbg_buffer*
}] -to [get_clocks clk_fab]
