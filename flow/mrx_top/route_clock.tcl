# ----------------------------------------------------------------------------
# route_clock.tcl : the core trees' leaves on global-route parasitics
# ----------------------------------------------------------------------------
#
# Sourced by global_route.tcl after the first global route and before any
# repair there. The leaves were balanced on placement estimates at the tree
# stage; routed wires move far leaves more than near ones. Every leaf of the
# region trees, the always-on branches and the enable flops' chains is
# brought within the window below the latest one again, on the routed
# wires' parasitics, and each round's new buffers are routed incrementally.

source flow/lib/clock_tree.tcl
source flow/lib/leaf_balance.tcl

estimate_parasitics -global_routing

set db_block [ord::get_db_block]
set roots {}
foreach net [$db_block getNets] {
  set name [$net getName]
  if {[regexp {^u_gate_[a-z0-9]+_u_icg_driver_out$} $name] || [regexp {^clk_core_always_on_[a-z]+_[0-9]+_out$} $name]} {
    lappend roots $net
  }
}
if {[llength $roots] < 10} {
  error "route_clock: [llength $roots] tree roots found, expected the gates' drivers and always-on branches"
}
set leaves {}
foreach root $roots {
  foreach leaf [tree_leaves $root] {
    if {[leaf_arrival $leaf] ne {}} {
      lappend leaves $leaf
    }
  }
}
# Enable flops hang on delay chains from the trunk, outside every tree.
set enable_flops [lmap lane {0 1 2 3} {set flop gate_enable_lane\[$lane\]_reg}]
foreach {gate flop} $region_gates {
  lappend enable_flops $flop
}
foreach flop $enable_flops {
  set net [[[find_inst $flop] findITerm CLK] getNet]
  if {[lsearch -exact $leaves $net] < 0} {
    lappend leaves $net
  }
}

# The procedure's own trace is printed, since the session reports only
# the line of the call.
if {[catch {balance_leaves $leaves [dict create window $route_leaf_window \
  guess $leaf_delay_guess rounds $route_leaf_rounds buffer $leaf_buffer split $leaf_split_buffer \
  tag route before {global_route -start_incremental} \
  after {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing}]} route_leaf_result]} {
  puts $::errorInfo
  error $route_leaf_result
}

set channel [open $report_dir/5_1_clock_leaves.rpt w]
puts $channel "# Core clock leaves on global-route parasitics at SS, mean register arrival (ps)"
puts $channel [format "before: %.1f to %.1f" [dict get $route_leaf_result first_min] [dict get $route_leaf_result first_max]]
puts $channel [format "after:  %.1f to %.1f, mark %.1f, %d split, %d buffers, %d still short of the window" \
  [dict get $route_leaf_result min] [dict get $route_leaf_result max] [dict get $route_leaf_result mark] \
  [dict get $route_leaf_result split] [dict get $route_leaf_result buffers] [dict get $route_leaf_result skipped]]
foreach leaf [dict get $route_leaf_result leaves] {
  puts $channel [format "%-60s %7.1f" [$leaf getName] [leaf_arrival $leaf]]
}
close $channel

# The balance's edits leave their nets marked as changed in the parasitics
# estimator, which a global-routing estimate does not clear, and the
# resizer's next command then stops with EST-0104 (inconsistent parasitics
# state). A placement estimate first clears them; this stage's own
# estimate on the global routes follows.
estimate_parasitics -placement
estimate_parasitics -global_routing
