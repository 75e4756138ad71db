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
source flow/lib/leaf_balance.tcl
source flow/$block/setup.tcl

set_thread_count $::env(THREADS)

set corners {ss ff}
source flow/lib/corners.tcl

read_db $build_dir/3_place.odb
read_constraints $sdc_files
source flow/lib/rc.tcl
set_wire_rc -clock -layer $clock_rc_layer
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

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock: no driver on [$net getName]"
}

# Mean insertion of each tree; a lane counts from its clk_core pin plus the
# insertion that its view records.
proc tree_latencies {nets lane_insertion} {
  set latencies {}
  foreach net $nets {
    set sinks [tree_sinks $net]
    if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] getName] eq "mrx_lane"} {
      set latency [expr {[arrival [lindex $sinks 0]] + $lane_insertion}]
    } else {
      set latency [mean [lmap sink $sinks {arrival $sink}]]
    }
    dict set latencies [$net getName] $latency
  }
  return $latencies
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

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

# ============================================================================
# Trunk geometry
# ============================================================================

# The root stands in the south channel above the clk_core pin and drives two
# risers that mirror each other about it. The west riser runs in the lane
# channel beside the lanes' clk_core pins. Each riser buffer drives two leaf
# buffers, and each leaf feeds the two gate sites on either side of it, so
# that every site ends an equal path of three buffers.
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
set site_rows {}
foreach lane $lanes {
  lassign [pin_center [[$db_block findInst $lane] findITerm clk_core]] x_pin y_pin
  lappend site_rows $y_pin
  set lane_pin_x $x_pin
}
set x_riser(west) [expr {$lane_pin_x + $lane_channel_width / 2.0}]
set x_riser(east) [expr {2 * $x_root - $x_riser(west)}]
set x_site(west)  [expr {$lane_pin_x + $gate_offset}]
set x_site(east)  [expr {2 * $x_root - $x_site(west)}]
set y_leaf(0)     [expr {([lindex $site_rows 0] + [lindex $site_rows 1]) / 2.0}]
set y_leaf(1)     [expr {([lindex $site_rows 2] + [lindex $site_rows 3]) / 2.0}]
set y_riser       [expr {($y_leaf(0) + $y_leaf(1)) / 2.0}]
puts [format "trunk: root %.2f, risers %.2f and %.2f, sites %.2f and %.2f, rows %s" \
  $x_root $x_riser(west) $x_riser(east) $x_site(west) $x_site(east) \
  [lmap y $site_rows {format %.2f $y}]]

# ============================================================================
# Trunk buffers
# ============================================================================

set root_net   [[$db_block findBTerm clk_core] getNet]
set root_loads [$root_net getITerms]

set trunk(root) [add_buffer clk_core_trunk_root $trunk_root_buffer $x_root $y_trunk]
[$trunk(root) findITerm A] connect $root_net
foreach side {west east} {
  set trunk($side) [add_buffer clk_core_trunk_${side} $trunk_buffer $x_riser($side) $y_riser]
  hang [$trunk($side) findITerm A] $trunk(root)
  foreach half {0 1} {
    set trunk($side,$half) [add_buffer clk_core_trunk_${side}_$half $trunk_leaf_buffer \
      $x_riser($side) $y_leaf($half)]
    hang [$trunk($side,$half) findITerm A] $trunk($side)
  }
}

# The trunk nets route on the top clock layers at double spacing.
create_ndr -name clock_trunk -spacing $trunk_ndr_spacing
foreach key [array names trunk] {
  assign_ndr -ndr clock_trunk -net [[[$trunk($key) findITerm Y] getNet] getName]
}
assign_ndr -ndr clock_trunk -net [$root_net getName]

# ============================================================================
# Gate sites
# ============================================================================

# Eight sites, one per lane row on each riser. Lane gates take the west
# sites beside their lane's clk_core pin. The other gates fill the empty
# sites first, nearest pair first, so that every leaf drives wire to both
# its sites, and then take the nearest site with room, at most two to a
# site and three to a leaf.
proc site_leaf {side row} {
  return $::trunk($side,[expr {$row / 2}])
}

proc site_distance {site x y} {
  lassign [split $site ,] side row
  return [expr {abs($x - $::x_site($side)) + abs($y - [lindex $::site_rows $row])}]
}

proc has_room {site} {
  lassign [split $site ,] side row
  set first [expr {$row / 2 * 2}]
  set leaf_load [expr {[dict get $::site_load $side,$first] + [dict get $::site_load $side,[expr {$first + 1}]]}]
  return [expr {[dict get $::site_load $site] < 2 && $leaf_load < 3}]
}

set site_load {}
foreach side {west east} {
  foreach row {0 1 2 3} {
    dict set site_load $side,$row 0
  }
}

set gate_places {}
set enable_flops {}
foreach lane $lanes row {0 1 2 3} {
  regexp {(\d+)$} $lane -> j
  lappend gate_places u_gate_lane$j.u_icg gate_enable_lane\[$j\]_reg west,$row
  lappend enable_flops [find_inst gate_enable_lane\[$j\]_reg]
  dict incr site_load west,$row
}

# Middle of each region's registers, and the registers that stay on the
# root net for the always-on branches
set centres {}
foreach {gate flop} $region_gates {
  dict set centres $gate [sink_centroid [[[find_inst $gate] findITerm GCLK] getNet]]
  lappend enable_flops [find_inst $flop]
}
set always_on_loads {}
foreach iterm $root_loads {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $enable_flops $inst] < 0} {
    lappend always_on_loads $iterm
  }
}

set sites {}
while {[dict size $centres] > 0} {
  set empty [dict keys [dict filter $site_load value 0]]
  set best {}
  set best_distance 1e9
  dict for {item centre} $centres {
    foreach site [expr {$empty ne {} ? $empty : [dict keys $site_load]}] {
      if {![has_room $site]} {
        continue
      }
      set distance [site_distance $site {*}$centre]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $item $site]
      }
    }
  }
  lassign $best item site
  dict set sites $item $site
  dict incr site_load $site
  dict unset centres $item
}
foreach {gate flop} $region_gates {
  lappend gate_places $gate $flop [dict get $sites $gate]
}

# ============================================================================
# Gates, drivers and enable flops
# ============================================================================

# Every gate is the same cell and drives one driver buffer beside it, so
# that each gate output carries the same load. A site's second cell stands
# one row further out from the riser.
set site_taken {}
proc site_place {site} {
  lassign [split $site ,] side row
  set slot [expr {[dict exists $::site_taken $site] ? [dict get $::site_taken $site] : 0}]
  dict set ::site_taken $site [expr {$slot + 1}]
  set step [expr {$side eq "west" ? 1 : -1}]
  set x [expr {$::x_site($side) + $step * $slot * $::site_slot_width}]
  return [list $x [lindex $::site_rows $row]]
}

set gate_outputs {}
set driver_outputs {}
foreach {gate flop site} $gate_places {
  lassign [site_place $site] x y
  lassign [split $site ,] side row
  set inst [find_inst $gate]
  $inst swapMaster [[ord::get_db] findMaster $gate_cell]
  hang [$inst findITerm CLK] [site_leaf $side $row]
  $inst setLocation [um $x] [um $y]
  set gate_net [[$inst findITerm GCLK] getNet]
  lappend gate_outputs $gate_net

  set name [string map {. _} $gate]_driver
  set driver [odb::dbInst_create $db_block [[ord::get_db] findMaster $gate_driver] $name]
  set driver_net [odb::dbNet_create $db_block ${name}_out]
  $driver_net setSigType CLOCK
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $driver_net
    }
  }
  [$driver findITerm A] connect $gate_net
  [$driver findITerm Y] connect $driver_net
  $driver setLocation [um $x] [um [expr {$y + $row_height}]]
  $driver setPlacementStatus PLACED
  lappend driver_outputs $driver_net
  set gate_driver_of($gate) $driver

  set flop_inst [find_inst $flop]
  $flop_inst setLocation [um $x] [um [expr {$y - $row_height}]]
  hang [$flop_inst findITerm CLK] [site_leaf $side $row]

  # The inverter between the enable flop and the gate follows them.
  set enable_driver [[net_driver_iterm [[$inst findITerm ENA] getNet]] getInst]
  if {$enable_driver ne $flop_inst} {
    $enable_driver setLocation [um $x] [um [expr {$y - 2 * $row_height}]]
  }
}

# Always-on branches: the reset synchronisers and the configuration receiver
# lie far apart, so each register takes a branch from the site nearest to
# it, with a driver there, rather than one tree across the die.
set branch_loads {}
foreach iterm $always_on_loads {
  lassign [pin_center $iterm] x y
  set best {}
  set best_distance 1e9
  foreach site [dict keys $site_load] {
    set distance [site_distance $site $x $y]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $site
    }
  }
  dict lappend branch_loads $best $iterm
}
set always_on_nets {}
dict for {site loads} $branch_loads {
  lassign [site_place $site] x y
  lassign [split $site ,] side row
  set key always_on,$side,$row
  set trunk($key) [add_buffer clk_core_always_on_${side}_$row $gate_driver $x $y]
  hang [$trunk($key) findITerm A] [site_leaf $side $row]
  set net [[$trunk($key) findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend always_on_nets $net
}
puts [format "sites: %s; always-on branches %s" \
  [join [lmap {gate flop site} $gate_places {format "%s %s" $gate $site}] ", "] \
  [join [lmap {site loads} $branch_loads {format "%s %d" $site [llength $loads]}] ", "]]

# ============================================================================
# Legal places
# ============================================================================

detailed_placement
set fixed_insts [lmap key [array names trunk] {set trunk($key)}]
foreach {gate flop site} $gate_places {
  lappend fixed_insts [find_inst $gate] [find_inst $flop] $gate_driver_of($gate)
}
foreach inst $fixed_insts {
  $inst setPlacementStatus FIRM
}

# Supplies first: global_connect leaves a dont-touch cell alone.
global_connect

# The trunk keeps its buffers and wires through the tree builder and repair.
foreach key [array names trunk] {
  if {![string match always_on* $key]} {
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

# Lane drivers feed one lane pin each and get no tree.
set tree_nets [concat $always_on_nets [list [[$db_block findBTerm clk_fab] getNet]]]
foreach net $driver_outputs {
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
  -sink_clustering_max_diameter $sink_cluster_diameter \
  -sink_clustering_size $sink_cluster_size \
  -apply_ndr none
canonical_net_order

# Each SRAM takes a leaf buffer of its own, beside it, driven from the same
# net as the leaf buffer of the nearest register of its region, so that it
# is clocked with those registers and loads none of their leaves.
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
  set leaf_driver [[net_driver_iterm $best] getInst]
  set name [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]_clock
  set buffer [add_buffer $name [[$leaf_driver getMaster] getName] $x_sram $y_sram]
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  $iterm connect [[$buffer findITerm Y] getNet]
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
# buffers between its driver and its tree, up to the latest one as it stood
# after the trees were built. Each round adds as many buffers as fit in what
# is still short, at the delay that the region's last buffers took, so that
# no region passes the target and the target itself stays put. The lanes count with their own
# insertion from the lane's view, the same at the top as inside the lane.
set lane_insertion [lane_view_insertion]

# The lane port budgets in the top's constraints carry the lane's mean
# clk_lane arrival from its slow view, which must still hold.
set channel [open constraints/mrx_top.sdc]
set constraints [read $channel]
close $channel
foreach {name view} {lane_register_arrival_max slow} {
  set channel [open build/mrx_lane/views/mrx_lane_$view.insertion]
  set lines [read $channel]
  close $channel
  if {![regexp -line "^set $name +(\[0-9.\]+)" $constraints -> value] || \
      ![regexp -line {^clk_lane mean ([0-9.]+)} $lines -> mean]} {
    error "clock: no $name in the constraints or no clk_lane mean in the $view view"
  }
  if {abs($value - $mean) > 2.0} {
    error [format "clock: %s is %s ps in the constraints, the %s view says %.1f" $name $value $view $mean]
  }
}
set latencies [tree_latencies [concat $driver_outputs $always_on_nets] $lane_insertion]
set target    [tcl::mathfunc::max {*}[dict values $latencies]]
set buffer_delay {}
foreach net [dict keys $latencies] {
  dict set buffer_delay $net $balance_delay_guess
}
for {set round 0} {$round < $balance_rounds} {incr round} {
  puts [format "balance %d: target %.1f ps, %s" $round $target \
    [join [lmap {net latency} $latencies {format "%s %.1f" $net $latency}] ", "]]
  set added {}
  dict for {net latency} $latencies {
    set count [expr {int(floor(($target - $latency) / [dict get $buffer_delay $net]))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_root [$db_block findNet $net] $balance_buffer ${round}_$index
    }
    if {$count > 0} {
      dict set added $net $count
    }
  }
  if {[dict size $added] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set before $latencies
  set latencies [tree_latencies [concat $driver_outputs $always_on_nets] $lane_insertion]
  dict for {net count} $added {
    set gained [expr {[dict get $latencies $net] - [dict get $before $net]}]
    dict set buffer_delay $net [expr {max($gained / $count, 1.0)}]
  }
}
puts [format "balanced: target %.1f ps, %s" $target \
  [join [lmap {net latency} $latencies {format "%s %.1f" $net $latency}] ", "]]

# ============================================================================
# Leaf balance
# ============================================================================

# Within a tree, leaves far from its root arrive later than those near it,
# and a region spread over the die, as the pilot stages are, spreads most.
# Every leaf of the region trees and always-on branches is brought within
# the window below the latest one (leaf_balance.tcl).
set leaf_nets {}
foreach net [concat $driver_outputs $always_on_nets] {
  foreach leaf [tree_leaves $net] {
    if {[leaf_arrival $leaf] ne {}} {
      lappend leaf_nets $leaf
    }
  }
}
# The procedure's own trace is printed, since the session reports only
# the line of the call.
if {[catch {balance_leaves $leaf_nets [dict create window $leaf_window guess $leaf_delay_guess \
  rounds $leaf_rounds buffer $leaf_buffer split $leaf_split_buffer tag leaf \
  before {} after {detailed_placement; estimate_parasitics -placement}]} leaf_result]} {
  puts $::errorInfo
  error $leaf_result
}
set leaf_mark [dict get $leaf_result mark]
set latencies [tree_latencies [concat $driver_outputs $always_on_nets] $lane_insertion]

# ============================================================================
# Enable flop clocks
# ============================================================================

# Each enable flop takes its clock from its gate's leaf, the longest path it
# can share with the registers behind the gate, through a chain of delay
# cells beside the gate that brings it up to the leaves' mark, the middle
# of the window where the registers behind the gates arrive.
# Each pass adds as many cells as fit in what is still short at the delay
# that the flop's last cells took, so that no flop ends past the target.
set enable_target $leaf_mark

# A leaf net is dont-touch, so it is opened while the first cell of a
# chain goes in.
proc add_delay_cell {flop_clock name x y} {
  set inst  [add_buffer $name $::enable_delay_cell $x $y]
  set input [$flop_clock getNet]
  set held  [$input isDoNotTouch]
  $input setDoNotTouch 0
  [$inst findITerm A] connect $input
  $flop_clock disconnect
  $flop_clock connect [[$inst findITerm Y] getNet]
  $input setDoNotTouch $held
}

set cell_delay {}
set added {}
foreach {gate flop site} $gate_places {
  dict set cell_delay $flop $enable_delay_guess
}
for {set pass 0} {$pass < $enable_delay_passes} {incr pass} {
  set before {}
  foreach {gate flop site} $gate_places {
    set flop_clock [[find_inst $flop] findITerm CLK]
    set arrival [arrival $flop_clock]
    dict set before $flop $arrival
    set stages [expr {int(floor(($enable_target - $arrival) / [dict get $cell_delay $flop]))}]
    dict set added $flop [expr {max(0, $stages)}]
    lassign [pin_center [[find_inst $gate] findITerm CLK]] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name [string map {. _ [ _ ] _ \\ {}} $flop]_clock${pass}_$stage
      add_delay_cell $flop_clock $name $x [expr {$y - 2 * $row_height}]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  foreach {gate flop site} $gate_places {
    set stages [dict get $added $flop]
    if {$stages > 0} {
      set gained [expr {[arrival [[find_inst $flop] findITerm CLK]] - [dict get $before $flop]}]
      dict set cell_delay $flop [expr {max($gained / $stages, 1.0)}]
    }
  }
}
foreach {gate flop site} $gate_places {
  puts [format "enable %s: %.1f ps against a target of %.1f ps" $flop \
    [arrival [[find_inst $flop] findITerm CLK]] $enable_target]
}

global_connect
canonical_net_order
save_stage 4_1_tree
