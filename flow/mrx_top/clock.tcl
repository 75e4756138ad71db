# ----------------------------------------------------------------------------
# clock.tcl : core trunk, regional gates and region trees
# ----------------------------------------------------------------------------

set block      mrx_top
set build_dir  build/$block
set report_dir $build_dir/reports

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/save.tcl
source flow/lib/clock_tree.tcl
source flow/$block/setup.tcl

set_thread_count $::env(THREADS)

set corners {ss ff}
source flow/lib/corners.tcl

read_db $build_dir/3_place.odb
read_constraints $sdc_files
source flow/lib/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db_block [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# A new cell at a point, its output on a new net
proc add_buffer {name master x y} {
  set inst [odb::dbInst_create $::db_block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $::db_block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Moves an input pin onto the output net of a driver cell
proc hang {iterm driver} {
  $iterm disconnect
  $iterm connect [[$driver findITerm Y] getNet]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ============================================================================
# Trunk geometry
# ============================================================================

# The trunk runs from the root at the clk_core pin west and east through the
# south channel, then up two risers that mirror each other about the root.
# The west riser lies in the lane channel beside the lanes' clk_core pins,
# and each riser splits twice so that every gate sits at the end of an equal
# path of four buffers.
set core       [$db_block getCoreArea]
set core_south [expr {double([$core yMin]) / $dbu}]
set root_pin   [lindex [[$db_block findBTerm clk_core] getBPins] 0]
set root_box   [$root_pin getBBox]
set x_root     [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set y_trunk    [expr {$core_south + $trunk_channel_height / 2.0}]

set lanes {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq "mrx_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort $lanes]
set gate_rows {}
foreach lane $lanes {
  lassign [pin_center [[$db_block findInst $lane] findITerm clk_core]] x_pin y_pin
  lappend gate_rows $y_pin
  set lane_pin_x $x_pin
}
set x_west     [expr {$lane_pin_x + $lane_channel_width / 2.0}]
set x_east     [expr {2 * $x_root - $x_west}]
set y_split(0) [expr {([lindex $gate_rows 0] + [lindex $gate_rows 1]) / 2.0}]
set y_split(1) [expr {([lindex $gate_rows 2] + [lindex $gate_rows 3]) / 2.0}]
set y_riser    [expr {($y_split(0) + $y_split(1)) / 2.0}]
puts [format "trunk: root %.2f, risers %.2f and %.2f, gate rows %s" \
  $x_root $x_west $x_east [lmap y $gate_rows {format %.2f $y}]]

# ============================================================================
# Trunk buffers
# ============================================================================

set root_net [[$db_block findBTerm clk_core] getNet]
set root_loads [$root_net getITerms]

set trunk(root) [add_buffer clk_core_trunk_root $trunk_root_buffer $x_root $y_trunk]
[$trunk(root) findITerm A] connect $root_net
foreach side {west east} x [list $x_west $x_east] {
  set trunk($side) [add_buffer clk_core_trunk_$side $trunk_buffer $x $y_trunk]
  hang [$trunk($side) findITerm A] $trunk(root)
  set trunk($side,riser) [add_buffer clk_core_trunk_${side}_riser $trunk_buffer $x $y_riser]
  hang [$trunk($side,riser) findITerm A] $trunk($side)
  foreach half {0 1} {
    set trunk($side,$half) [add_buffer clk_core_trunk_${side}_$half $trunk_leaf_buffer $x $y_split($half)]
    hang [$trunk($side,$half) findITerm A] $trunk($side,riser)
  }
}

# ============================================================================
# Regional gates and their enable flops
# ============================================================================

# Mean place of the registers and macros on a net
proc sink_centroid {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [mean $xs] [mean $ys]]
}

# The leaf buffer nearest to a point
proc nearest_leaf {x y} {
  set best {}
  set best_distance 1e9
  foreach key {west,0 west,1 east,0 east,1} {
    lassign [pin_center [$::trunk($key) findITerm Y]] x_leaf y_leaf
    set distance [expr {abs($x - $x_leaf) + abs($y - $y_leaf)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $::trunk($key)
    }
  }
  return $best
}

# Lane gates stand beside their lane's clk_core pin, on the west leaves. Each
# other gate stands at the middle of its registers and hangs on the nearest
# leaf, so that its region tree starts among its sinks. Each enable flop sits
# just north of its gate.
set gate_places {}
foreach lane $lanes row {0 1 2 3} {
  regexp {(\d+)$} $lane -> j
  lappend gate_places u_gate_lane$j.u_icg gate_enable_lane\[$j\]_reg $lane_gate_cell \
    [expr {$lane_pin_x + $gate_offset}] [lindex $gate_rows $row] $trunk(west,[expr {$row / 2}])
}
foreach {gate flop} $region_gates {
  lassign [sink_centroid [[[find_inst $gate] findITerm GCLK] getNet]] x y
  lappend gate_places $gate $flop $region_gate_cell $x $y [nearest_leaf $x $y]
}

set gate_outputs {}
foreach {gate flop cell x y leaf} $gate_places {
  set inst [find_inst $gate]
  $inst swapMaster [[ord::get_db] findMaster $cell]
  hang [$inst findITerm CLK] $leaf
  $inst setLocation [um $x] [um $y]
  [find_inst $flop] setLocation [um $x] [um [expr {$y + $row_height}]]
  lappend gate_outputs [[$inst findITerm GCLK] getNet]
}

# Always-on branch: every register left on the root net, from a buffer at
# their middle
set always_on_loads {}
foreach iterm $root_loads {
  if {[$iterm getNet] eq $root_net} {
    lappend always_on_loads $iterm
  }
}
set xs {}
set ys {}
foreach iterm $always_on_loads {
  lassign [pin_center $iterm] x y
  lappend xs $x
  lappend ys $y
}
set x [mean $xs]
set y [mean $ys]
set trunk(always_on) [add_buffer clk_core_always_on $trunk_leaf_buffer $x $y]
hang [$trunk(always_on) findITerm A] [nearest_leaf $x $y]
set always_on_net [[$trunk(always_on) findITerm Y] getNet]
foreach iterm $always_on_loads {
  $iterm disconnect
  $iterm connect $always_on_net
}

# ============================================================================
# Legal places
# ============================================================================

detailed_placement
set trunk_insts [lmap key [array names trunk] {set trunk($key)}]
foreach {gate flop cell x y leaf} $gate_places {
  lappend trunk_insts [find_inst $gate] [find_inst $flop]
}
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# Supplies first: global_connect leaves a dont-touch cell alone.
global_connect

# The trunk keeps its buffers and wires through the tree builder and repair.
# The always-on buffer drives a tree still to be built and balanced.
foreach key [array names trunk] {
  if {$key ne "always_on"} {
    $trunk($key) setDoNotTouch 1
    [[$trunk($key) findITerm Y] getNet] setDoNotTouch 1
  }
}

# ============================================================================
# Region trees
# ============================================================================

# The SRAMs come off their region tree's leaves after the tree is built.
# Left on the tree, they form a macro subtree that is clocked well before
# the registers beside them.
set srams {}
foreach inst [$db_block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend srams $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Lane gates drive one lane pin each and get no tree.
set tree_nets [list $always_on_net [[$db_block findBTerm clk_fab] getNet]]
foreach net $gate_outputs {
  set sinks [tree_sinks $net]
  if {[llength $sinks] > 1 || [[[[lindex $sinks 0] getInst] getMaster] getName] ne "mrx_lane"} {
    lappend tree_nets $net
  }
}

clock_tree_synthesis \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -apply_ndr none

# Each SRAM's clock joins the leaf net of the nearest register of its region.
foreach {iterm net} $srams {
  lassign [pin_center $iterm] x_sram y_sram
  set best {}
  set best_distance 1e9
  foreach leaf [tree_leaves $net] {
    foreach load [$leaf getITerms] {
      if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      lassign [pin_center $load] x y
      set distance [expr {abs($x - $x_sram) + abs($y - $y_sram)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
  }
  if {$best eq {}} {
    error "clock: no leaf for [[$iterm getInst] getName]"
  }
  $iterm connect $best
}

estimate_parasitics -placement
repair_clock_nets
detailed_placement

set ::clock_tree_built 1
read_constraints $sdc_files
estimate_parasitics -placement

# ============================================================================
# Balance
# ============================================================================

# Region trees differ in depth, so each one that arrives early gets delay
# buffers between its gate and its tree, up to the latest one as it stood
# after the trees were built. The lanes count with their own
# insertion from the lane's view, the same at the top as inside the lane.
set lane_insertion [lane_view_insertion]
set latencies      [region_latencies $gate_outputs $always_on_net $lane_insertion]
set target         [tcl::mathfunc::max {*}[dict values $latencies]]
set balance_rounds 0
while {1} {
  set early {}
  dict for {net latency} $latencies {
    if {$target - $latency > $balance_tolerance} {
      lappend early $net
    }
  }
  puts [format "balance %d: target %.1f ps, %s" $balance_rounds $target \
    [join [lmap {net latency} $latencies {format "%s %.1f" $net $latency}] ", "]]
  if {$early eq {} || $balance_rounds == $balance_limit} {
    break
  }
  foreach net $early {
    delay_root [$db_block findNet $net] $balance_buffer $balance_rounds
  }
  detailed_placement
  estimate_parasitics -placement
  set latencies [region_latencies $gate_outputs $always_on_net $lane_insertion]
  incr balance_rounds
}

global_connect
save_stage 4_1_tree
