# ----------------------------------------------------------------------------
# eco.tcl : the top's last setup, hold and slew repairs on the routed database
# ----------------------------------------------------------------------------

# The repairs read the routed wires' own parasitics, not an estimate:
#   1 larger drivers on clock nets with slow sinks
#   2 setup by threshold swaps, which keep every cell's footprint and pins
#   3 clock sinks that are still slow: moved to a nearer leaf of their
#     tree, or else given a buffer
#   4 slew and capacitance with scan_en and test_mode free, as in shift
#   5 hold by delay buffers
#   6 setup again by swaps, for paths that the new buffers slowed
# New and resized cells are then legalised with every other cell locked, the
# changed nets get new guides, and every signal net is routed again. The parasitics are
# extracted in a session of their own, since extraction orders the wires of
# its session in place and the detailed router misreads ordered wires.

set block      mrx_top
set build_dir  build/$block
set report_dir $build_dir/reports

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/save.tcl
source flow/$block/setup.tcl
source flow/lib/eco_procs.tcl
source flow/lib/clock_tree.tcl

set_thread_count $::env(THREADS)

set corners {ss ff}
source flow/lib/corners.tcl

read_db $build_dir/5_2_droute.odb
set ::clock_tree_built 1
read_constraints $sdc_files
source flow/lib/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Settings
# ============================================================================

# Margins over sign-off's own figures, which the extraction below matched on
# the first routed top (run 008: -39.4 ps setup in both).
set eco_setup_margin  3.0
set eco_hold_margin   8.0
set eco_slew_margin   10
set eco_swap_rounds   8
set eco_clock_slew    58.0

# The drivers that sign-off puts on the scan ports
set scan_ports        {scan_en test_mode}
set scan_port_driver  BUFx4_ASAP7_75t_$vt_primary

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

# The routed wires' parasitics replace a placement estimate.
eco_extract $build_dir/5_2_droute.odb $build_dir/5_3_eco.input.spef
eco_read_parasitics $build_dir/5_3_eco.input.spef $corners

report_eco "routed"

# ============================================================================
# Snapshot
# ============================================================================

set db_block [ord::get_db_block]
eco_snapshot before

global_route -start_incremental

# ============================================================================
# 1 Clock slew
# ============================================================================

# Sign-off holds every clock pin to 60 ps at TT, and a clock pin is never
# faster at SS. Each clock net with a sink over the limit at SS first gets a
# larger driver. Swaps keep the nets as they are, so the extracted
# parasitics stay valid through them.

set clock_ladder {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
for {set round 1} {$round <= 4} {incr round} {
  set upsized 0
  dict for {name pins} [slow_clock_pins $eco_clock_slew] {
    set driver [net_driver [get_nets $name]]
    set larger [larger_clock_buffer $driver $clock_ladder]
    if {$larger ne ""} {
      # The trunk is kept from repair, not from this ECO.
      set inst  [sta::sta_to_db_inst $driver]
      set fixed [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $driver [lindex [get_lib_cells */$larger] 0]
      $inst setDoNotTouch $fixed
      incr upsized
    }
  }
  puts "clock slew round $round: $upsized drivers upsized"
  if {$upsized == 0} {
    break
  }
}

# ============================================================================
# 2 Setup by threshold swaps
# ============================================================================

swap_setup $eco_setup_margin $eco_swap_rounds
report_eco "after setup swaps"

# ============================================================================
# 3 Clock sinks
# ============================================================================

# Buffers change the nets, so each changed net is estimated from placement
# from here on, and the others keep their extracted parasitics.
eco_read_parasitics $build_dir/5_3_eco.input.spef $corners

# The tree builder's clusters can stretch along the thin coefficient
# columns. In run 028 one leaf reached u_coef_store.sram_addr[4]_reg 70 um
# from its driver; that sink stayed over the limit behind the largest
# driver, took a buffer of its own beside it, and ended 73 ps after the
# mean of the top's registers (552.7 against 479.7 ps, skew 97.5 ps). A
# sink still over the limit therefore moves first to the leaf of its own
# tree whose driver stands nearest to it, within a cluster's diameter and
# nearer than its own, if that leaf's registers arrive within half the
# leaf window of its own leaf's. Only a sink with no such leaf gets a buffer
# beside it. The trunk's nets and gates are left as built, since a change
# there would move one gate against the others.
set clock_leaves [clock_leaves_by_root]
set sink_moves 0
dict for {name pins} [slow_clock_pins $eco_clock_slew] {
  if {[[sta::sta_to_db_net [get_nets $name]] isDoNotTouch]} {
    continue
  }
  foreach pin $pins {
    if {![[sta::sta_to_db_inst [get_cells -of_objects $pin]] isDoNotTouch] &&
        [rehang_far_sink $pin $clock_leaves $sink_cluster_diameter [expr {$leaf_window / 2.0}]] ne {}} {
      incr sink_moves
    }
  }
}
# A move edits the database behind the estimator's back, and the repairs
# below refuse to start with nets left unestimated (EST-0104, run 029).
# The moved pins' nets keep their extracted wires, which the next stage
# extracts again.
if {$sink_moves > 0} {
  eco_read_parasitics $build_dir/5_3_eco.input.spef $corners
}

set sink_buffers 0
set trunk_sinks 0
dict for {name pins} [slow_clock_pins $eco_clock_slew] {
  if {[[sta::sta_to_db_net [get_nets $name]] isDoNotTouch]} {
    incr trunk_sinks [llength $pins]
    continue
  }
  foreach pin $pins {
    if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isDoNotTouch]} {
      incr trunk_sinks
      continue
    }
    lassign [pin_point $pin] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt_primary -net [get_nets $name] -load_pins $pin \
      -location [list $x $y] -buffer_name eco_clock -net_name eco_clock_net
    incr sink_buffers
  }
}
puts "clock sinks: $sink_moves moved to a nearer leaf"
puts "clock sinks: $sink_buffers buffers, $trunk_sinks trunk sinks left over the limit at SS"

report_eco "after clock repair"

# ============================================================================
# 4 Slew and capacitance as in shift
# ============================================================================

# In the functional mode scan_en and test_mode are constants, so neither
# repair so far has seen their trees' slews.
set scan_port_objects [get_ports $scan_ports]
unset_case_analysis $scan_port_objects
set_driving_cell -lib_cell $scan_port_driver -pin Y $scan_port_objects
repair_design -slew_margin $eco_slew_margin
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_eco.shift_drv.rpt
set_case_analysis 0 $scan_port_objects
report_eco "after slew repair"

# ============================================================================
# 5 Hold
# ============================================================================

# repair_timing takes the routed source for a routed design, so the check
# answers no for the length of this call.
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
repair_timing -hold -hold_margin $eco_hold_margin
rename design_is_routed {}
rename eco_design_is_routed design_is_routed
report_eco "after hold repair"

# ============================================================================
# 6 Setup again
# ============================================================================

swap_setup $eco_setup_margin $eco_swap_rounds
report_eco "after second swaps"

# ============================================================================
# Legalise and route the changes
# ============================================================================

# This stage changes hundreds of nets, the scan enable trees among them, and
# its incremental route stopped on a kept pin's access (DRT-1231, run 015)
# after 40 minutes, about the time that a full route of the die takes. Its
# changes are therefore routed with every other wire.
eco_legalise before
eco_route_all 5_3_eco $antenna_margin

file delete $build_dir/5_3_eco.input.spef
save_stage 5_3_eco
