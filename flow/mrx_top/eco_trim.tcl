# ----------------------------------------------------------------------------
# eco_trim.tcl : the last few misses, mended with an incremental route
# ----------------------------------------------------------------------------

# The second ECO stage routes every signal wire again, which moves the slack
# of untouched paths by a few picoseconds: in run 015 sign-off then read one
# hold miss of -0.7 ps at FF (u_lane3/derot_data[23] into
# u_pilot_det3.positive[9]_reg) with the next endpoints at +1.0 and +4.2 ps.
# The flat clock report of the same database read clk_core's skew across
# levels at 110.6 ps against 100: the lanes' registers averaged 422.7 to
# 426.8 ps and the top's regions 483.7 to 503.2 ps, since the leaf balance
# at global route moved the top's leaves about 50 ps later and left the
# lanes' clock entries where the clock stage had set them. This stage
# mends such misses on the second stage's routed database and routes only
# the nets that it changes, so that every other wire, and the slack of
# every other path, stays as sign-off read it:
#   0 each lane's clk_core entry takes delay buffers up to the mean clock
#     arrival of the top's registers, with the lane's own insertion counted
#   1 setup by threshold swaps, which keep every cell's footprint and pins
#   2 hold by one delay buffer ahead of each endpoint within a small margin,
#     and at a lane input by buffers beside its net's driver
#   3 setup again by swaps
# New cells are legalised with every other cell locked. Each route is
# extracted and timed again, and steps 2 and 3 repeat on what it moved into
# the margin, up to three routes in all.

set block      mrx_top
set build_dir  build/$block
set report_dir $build_dir/reports

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/save.tcl
source flow/$block/setup.tcl
source flow/lib/eco_procs.tcl
source flow/lib/eco_route.tcl
source flow/lib/clock_tree.tcl

set_thread_count $::env(THREADS)

set corners {ss ff}
source flow/lib/corners.tcl

read_db $build_dir/5_4_patch.odb
set ::clock_tree_built 1
source flow/lib/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Settings
# ============================================================================

# This stage's extraction read the second stage's worst hold path within
# 0.1 ps of sign-off (run 010), and an incremental route leaves the other
# wires as they are, so the margins stay small: every buffer added here is
# one more cell beside routed wires.
set trim_setup_margin 2.0
set trim_swap_rounds  4
# A path that swaps cannot mend takes the next drive strength on each
# driver slower than this. In run 027 the debug write data into a channel
# macro read -7.5 ps here with every cell already LVT, through an AND2x2,
# an AO221x1 and an AO21x2 at 218 to 254 ps of slew on 18 to 38 fF.
set trim_size_slew    100.0
set trim_hold_margin  3.0
# An endpoint whose worst hold path starts at an input port keeps more:
# flat timing picks its reference register over the lanes' registers too,
# which at FF arrive before the top's (clk_core's mean 280.5 ps at the top
# and 276.5 ps over both levels on run 022's final databases), so it reads
# such paths about 4 ps below this stage and sign-off. The margin is 3 ps
# and those 4.0 ps, rounded up.
set trim_port_hold_margin 8.0
set trim_hold_buffer  BUFx2_ASAP7_75t_$vt_primary
# A lane's inputs are mostly left to the patch stage's margin, as ports
# are: a buffer at a lane pin lies in the strip between the die's edge and
# the lanes, and 29 of them (a margin of 10 ps on run 017's database) left
# 99 shorts there that the incremental route could not clear. A lane input
# still within this stage's hold margin gets delay buffers beside its
# net's driver instead, outside the strip, counted as in the patch stage
# (lane_hold_repair, 30 ps of setup a buffer) up to a target of its own;
# in run 018 three lane inputs read -19.6, -2.8 and +0.2 ps here, and this
# stage left them.
set trim_lane_target  10.0
set trim_lane_step    11.0
set trim_lane_most    6
set trim_lane_setup_step 30.0

# A lane's registers (its clk_core pin plus the insertion of its slow view)
# are brought within half a buffer's delay of the mean of the top's
# clk_core registers at SS. One BUFx2 took 24.6 to 25.0 ps ahead of a leaf
# buffer (run 013); each round measures the step that it took.
set lane_entry_buffer $leaf_buffer
set lane_entry_guess  25.0
set lane_entry_rounds 3

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

eco_extract $build_dir/5_4_patch.odb $build_dir/5_5_trim.input.spef
eco_read_parasitics $build_dir/5_5_trim.input.spef $corners
# Port delays count from the register nearest the mean clock arrival, which
# the SDC picks when it is read. Read before the parasitics, as up to run
# 022, it picked a register that lies 6.7 ps from the choice on the
# extracted wires: on run 022's final database scan_in[22] into
# u_pilot_det0.digit_two[1]_reg/SI read +8.1 ps of hold at FF with the
# first and +1.4 ps with the second (sign-off +2.1 ps, flat timing
# -2.1 ps), and this stage had left it. The SDC is therefore read once, on
# the extracted wires, and the parasitics again after it, since a load set
# by an SDC is timed wrongly until they are.
read_constraints $sdc_files
eco_read_parasitics $build_dir/5_5_trim.input.spef $corners
report_eco "routed"

set db_block [ord::get_db_block]
eco_snapshot before
global_route -start_incremental

# ============================================================================
# 0 Lane clock entries
# ============================================================================

# Mean late arrival at SS of the top's own clk_core flops
proc top_register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [mean $arrivals]
}

# A BUFx2 between a lane's clk_core pin and its driver, placed on the
# driver; legalisation then moves it beside it.
proc lane_entry_delay {iterm master name} {
  set block [ord::get_db_block]
  set net   [$iterm getNet]
  set driver [lindex [lmap term [$net getITerms] {
    if {[$term isOutputSignal]} { set term } else { continue }
  }] 0]
  set box    [[$driver getInst] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  [$buffer findITerm A] connect $net
  $iterm connect $output
  $net setDoNotTouch $held
}

set lane_insertion [lane_view_insertion]
set lane_pins {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq "mrx_lane"} {
    dict set lane_pins [$inst getName] [$inst findITerm clk_core]
  }
}
set lane_steps {}
dict for {lane iterm} $lane_pins {
  dict set lane_steps $lane $lane_entry_guess
}
set lane_entry_buffers 0
for {set round 1} {$round <= $lane_entry_rounds} {incr round} {
  set target [top_register_mean clk_core]
  set added {}
  dict for {lane iterm} $lane_pins {
    set latency [expr {[arrival $iterm] + $lane_insertion}]
    set step    [dict get $lane_steps $lane]
    set count   [expr {int(round(($target - $latency) / $step))}]
    puts [format "lane entry %d: %s registers at %.1f ps against the top's %.1f ps, %d buffers of %.1f ps" \
      $round $lane $latency $target [expr {max($count, 0)}] $step]
    for {set index 0} {$index < $count} {incr index} {
      lane_entry_delay $iterm $lane_entry_buffer [string map {. _} $lane]_entry_${round}_$index
      incr lane_entry_buffers
    }
    if {$count > 0} {
      dict set added $lane [list $count $latency]
    }
  }
  if {[dict size $added] == 0} {
    break
  }
  # New nets are estimated from placement, the others keep their extraction.
  eco_read_parasitics $build_dir/5_5_trim.input.spef $corners
  dict for {lane entry} $added {
    lassign $entry count earlier
    set gained [expr {[arrival [dict get $lane_pins $lane]] + $lane_insertion - $earlier}]
    dict set lane_steps $lane [expr {max($gained / $count, 5.0)}]
  }
}
dict for {lane iterm} $lane_pins {
  puts [format "lane entry: %s registers at %.1f ps against the top's %.1f ps" \
    $lane [expr {[arrival $iterm] + $lane_insertion}] [top_register_mean clk_core]]
}
puts "lane entry: $lane_entry_buffers buffers"
report_eco "after lane entries"

# ============================================================================
# 1 Setup by threshold swaps
# ============================================================================

swap_setup $trim_setup_margin $trim_swap_rounds
report_eco "after setup swaps"
# Swaps keep the nets, so the extracted parasitics still hold, but the
# buffers that follow change nets, which are estimated again from
# placement, as in the second stage: with cells swapped and no fresh read
# of the parasitics, the first hold buffer stopped on EST-0104
# (inconsistent parasitics state) in run 023, three times.
eco_read_parasitics $build_dir/5_5_trim.input.spef $corners

# ============================================================================
# 2 Hold
# ============================================================================

# repair_timing -hold estimates every net from placement once it has begun,
# which drops the extracted parasitics: in this stage's first try it found
# the endpoint at -0.704 ps, then read +3.5 ps with no change and added
# nothing. Each endpoint short of the margin on the extracted wires
# therefore gets one delay buffer ahead of its pin, beside it, and only its
# net is estimated from placement afterwards.
proc hold_endpoints {margin port_margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max [expr {max($margin, $port_margin)}] \
                      -sort_by_slack] {
    set pin [$path_end pin]
    if {[$path_end slack] * 1e12 > $margin
        && ![get_property [get_property $path_end startpoint] is_port]} {
      continue
    }
    # The timer's own unit is the second.
    dict set pins [get_full_name $pin] [list $pin [expr {[$path_end slack] * 1e12}]]
  }
  return $pins
}

proc lane_pin {pin} {
  return [expr {![get_property $pin is_port]
                && [get_property [get_cells -of_objects $pin] ref_name] eq "mrx_lane"}]
}

# One round of hold buffers on the parasitics read last: endpoints within
# the margin get one delay buffer each, lane inputs their buffers beside
# the driver. Returns the number of buffers added.
proc trim_hold_round {round spef} {
  global trim_hold_margin trim_port_hold_margin trim_hold_buffer trim_lane_target
  global trim_lane_step trim_lane_most lane_setup_margin trim_lane_setup_step corners
  # The lane inputs within the margin, listed before any edit
  set lane_hold_pins [lane_hold_list $trim_hold_margin]
  set hold_buffers 0
  dict for {name entry} [hold_endpoints $trim_hold_margin $trim_port_hold_margin] {
    lassign $entry pin slack
    if {[get_property $pin is_port]} {
      puts [format "hold %d: %s at %.1f ps is a port, left to the second stage's margin" $round $name $slack]
      continue
    }
    if {[lane_pin $pin]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    puts [format "hold %d: %s at %.1f ps, %s ahead of it" $round $name $slack $trim_hold_buffer]
    insert_buffer -buffer_cell $trim_hold_buffer -net $net -load_pins [list $pin] \
      -location [pin_point $pin] -buffer_name trim${round}_hold -net_name trim${round}_hold_net
    incr hold_buffers
  }
  puts "hold $round: $hold_buffers delay buffers"
  incr hold_buffers [lane_hold_repair $lane_hold_pins $trim_lane_target $trim_lane_step $trim_lane_most \
    $lane_setup_margin $trim_lane_setup_step $trim_hold_buffer trim${round}_lane_hold]
  eco_read_parasitics $spef $corners
  report_eco "after hold buffers, round $round"
  # The parasitics read back are the extraction's, which lacks the new
  # buffers' input pins: a changed net's wire delay up to its new buffer
  # then reads as zero (run 017: lane1_data[36] read -7.2 ps after its
  # buffer where its last wire had carried 26.6 ps), so these lines
  # under-read the gain; the next round's extraction of the routed result
  # reads it. Ports stay on the list.
  foreach name [dict keys [hold_endpoints $trim_hold_margin $trim_port_hold_margin]] {
    puts "hold $round: $name still within the margin"
  }
  return $hold_buffers
}

# ============================================================================
# 2 Hold, 3 setup again, and the route, in rounds
# ============================================================================

# A rerouted net leaves its neighbours' coupling behind. In run 023 this
# stage's buffer ahead of u_pilot_det0.digit_two[1]_reg/SI rerouted
# scan_chain22_in, which had run beside scan_chain24_in: that wire's
# coupling fell from 7.5 to 0.3 fF, its delay from 29.7 to 16.6 ps, and
# scan_in[24] into u_inv_engine.datapath_g[0].u_datapath.product_imag[55]_reg/SI
# went from +13.1 ps of hold at FF, left alone here, to -2.5 ps on the
# routed result (sign-off -2.3 ps). Each route is therefore extracted and
# timed again, and what it moved into the margin takes another round,
# with fewer nets each time, up to trim_rounds routes.
set trim_rounds 3
set spef $build_dir/5_5_trim.input.spef
set round 1
set saved 0
while 1 {
  set edits [trim_hold_round $round $spef]
  swap_setup $trim_setup_margin $trim_swap_rounds
  incr edits [size_setup $trim_setup_margin $trim_size_slew]
  report_eco "after setup swaps and sizes, round $round"

  # Legalise the changes and route them. Saved by a session of its own
  # where the incremental route fell back to a full one.
  set saved [eco_route_incremental 5_5_trim $antenna_margin [eco_legalise before]]
  if {$round > 1 && $edits == 0} {
    puts "trim: round $round found nothing that this stage mends"
    break
  }
  if {$saved} {
    puts "trim: round $round fell back to a full reroute, which saved the stage; its result is not timed again in this stage"
    break
  }

  # The routed result, extracted in a session of its own
  set routed $build_dir/5_5_trim.round$round.odb
  write_db $routed
  set spef $build_dir/5_5_trim.round$round.spef
  eco_extract $routed $spef
  file delete $routed
  eco_read_parasitics $spef $corners
  report_eco "routed, round $round"
  set left [hold_endpoints $trim_hold_margin $trim_port_hold_margin]
  dict for {name entry} $left {
    puts [format "trim: after round %d's route %s reads %.1f ps of hold" $round $name [lindex $entry 1]]
  }
  foreach entry [lane_hold_list $trim_hold_margin] {
    puts [format "trim: after round %d's route lane input %s reads %.1f ps of hold" $round [lindex $entry 1] [lindex $entry 2]]
  }
  if {[dict size $left] == 0 && [llength [lane_hold_list $trim_hold_margin]] == 0} {
    break
  }
  if {$round == $trim_rounds} {
    puts "trim: $trim_rounds routes done; the endpoints above are left"
    break
  }
  incr round
  eco_snapshot before
  global_route -start_incremental
}
foreach file [glob -nocomplain $build_dir/5_5_trim.round*.spef] {
  file delete $file
}
file delete $build_dir/5_5_trim.input.spef
if {!$saved} {
  save_stage 5_5_trim
}
