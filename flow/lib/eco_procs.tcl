# ----------------------------------------------------------------------------
# eco_procs.tcl : procedures of the top's ECO stages on the routed database
# ----------------------------------------------------------------------------

# ============================================================================
# Parasitics
# ============================================================================

# Every net first gets a placement estimate and then the routed wires'
# extracted parasitics, which replace the estimate. A net that a repair
# changes is estimated again from placement. On a routed database the
# resizer would rebuild such a net from global routes instead, which the
# routed nets no longer have (RSZ-0074 on the first try of the first stage).
proc eco_read_parasitics {spef corners} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# ============================================================================
# Reports and cells
# ============================================================================

proc report_eco {label} {
  puts "eco $label:"
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# A threshold twin has the same name but for its flavour letter.
proc cell_base {master} {
  regsub {_ASAP7_75t_[RLS]L?$} $master {} base
  return $base
}

proc pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ============================================================================
# Hold at the lanes' inputs
# ============================================================================

# A lane's input comes over a long wire in the strip between the die's edge
# and the lanes, which has no free site, so its delay buffers stand beside
# the net's driver and the last of them drives the strip's wire. The driver
# then drives one buffer input, and its stage (its cell and the strip's
# wire) loses what it took beyond a buffer with a short load: in run 018 a
# buffer that the legaliser moved there made the path 37 ps faster. Returns
# that stage's delay at the fastest loaded corner (the largest of rise and
# fall) and the buffers' place; a lane pin driven by a port keeps both at
# the pin.
proc lane_input_driver {path_pins} {
  # A path's pins run from its endpoint back: the lane pin, the driver's
  # output and its input.
  set pin        [lindex $path_pins 0]
  set driver_out [lindex $path_pins 1]
  set driver_in  [lindex $path_pins 2]
  if {$driver_in eq "" || [get_property $driver_out is_port]
      || [get_cells -of_objects $driver_out] ne [get_cells -of_objects $driver_in]} {
    return [list 0.0 [pin_point $pin]]
  }
  set stage 0.0
  foreach edge {rise fall} {
    set arrival_in  [get_property $driver_in arrival_min_$edge]
    set arrival_pin [get_property $pin arrival_min_$edge]
    if {![string is double -strict $arrival_in] || ![string is double -strict $arrival_pin]} {
      error "lane hold: no arrival at [get_full_name $driver_in] or [get_full_name $pin]"
    }
    set stage [expr {max($stage, $arrival_pin - $arrival_in)}]
  }
  return [list $stage [pin_point $driver_out]]
}

# The lane inputs within slack_max of a hold miss, each as {pin name slack
# stage location setup}, in ps. They are listed before any edit, and each
# path end is read to the end before any pin's property: an edit, and a
# property that starts a timing search, free the timer's path ends (a crash
# on the second endpoint in the second ECO stage's first try, and in run
# 019's second ECO stage where the setup slack was read in the loop).
proc lane_hold_list {slack_max} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack] {
    # The timer's own unit is the second; properties read in ps.
    lappend ends [list [$path_end pin] [expr {[$path_end slack] * 1e12}] \
                    [lrange [[$path_end path] pins] 0 2]]
  }
  set entries {}
  foreach end $ends {
    lassign $end pin slack path_pins
    if {[get_property $pin is_port]
        || [get_property [get_cells -of_objects $pin] ref_name] ne "mrx_lane"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
      error "lane hold: no setup slack at [get_full_name $pin] ($setup)"
    }
    lassign [lane_input_driver $path_pins] stage location
    lappend entries [list $pin [get_full_name $pin] $slack $stage $location $setup]
  }
  return $entries
}

# The setup margin that a lane input keeps when it takes delay buffers. On
# lane1_valid of run 021 the top's sign-off read setup +104.1 ps at SS
# through the lane's slow view and flat timing -4.2 ps on the same path:
# flat timing starts the input from a lane register whose clock arrives
# 31.5 ps after the lanes' mean, and inside the lane the path from the pin,
# at 227 ps of slew, to its register is 76 ps longer than the view's setup
# arc. The margin covers that gap of 108.3 ps and the patch stage's 12 ps.
# Only lane_valid, with about 220 ps of setup slack, is cut by it; the data
# inputs have 600 ps and more.
set lane_setup_margin 125.0

# Delay buffers ahead of each listed lane input, all beside its driver: one
# for each step of delay that it lacks against the target, with the driver
# stage beyond one step counted as lost, up to the most, and only as far as
# its setup slack at SS allows setup_step a buffer over the setup margin.
# Returns the number of buffers.
proc lane_hold_repair {entries target step most setup_margin setup_step buffer name} {
  set total 0
  foreach entry $entries {
    lassign $entry pin pin_name slack stage location setup
    set lost [expr {max(0.0, $stage - $step)}]
    set count [expr {max(0, min(int(ceil(($target - $slack + $lost) / $step)), $most,
                                int(floor(($setup - $setup_margin) / $setup_step))))}]
    puts [format "lane hold: %s at %.1f ps (setup %.1f ps, driver stage %.1f ps), %d buffers at %s" \
      $pin_name $slack $setup $stage $count $location]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] \
        -load_pins [list $pin] -location $location \
        -buffer_name $name -net_name ${name}_net
    }
    incr total $count
  }
  puts "lane hold: $total delay buffers"
  return $total
}

proc slow_clock_pins {limit} {
  set nets {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {[get_property $pin slew_max] > $limit} {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $nets
}

proc larger_clock_buffer {driver ladder} {
  set master [get_property $driver ref_name]
  if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(R|L)$} $master -> size flavour]} {
    return {}
  }
  set step [lsearch $ladder $size]
  if {$step < 0 || $step == [llength $ladder] - 1} {
    return {}
  }
  return [lindex $ladder [expr {$step + 1}]]_ASAP7_75t_$flavour
}

proc net_driver {net} {
  return [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction==output"] 0]]
}

# The net that a clock tree starts from: up through its buffers and
# inverters to a clock gate's output or a port. Needs clock_tree.tcl.
proc tree_root_net {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || ![tree_passes [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The leaves of the clock trees: clock nets that drive a register, by root
proc clock_leaves_by_root {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && ![tree_passes $inst] && ![[$inst getMaster] isBlock] &&
          [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        dict lappend leaves [[tree_root_net $net] getName] $net
        break
      }
    }
  }
  return $leaves
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Mean late arrival of a leaf's registers, leaving one pin out
proc leaf_register_arrival {net skip} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $iterm eq $skip || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend arrivals [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  }
  if {$arrivals eq {}} {
    return {}
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# A register's clock pin moves from its leaf to the leaf of the same tree
# whose driver stands nearest to it, if that driver is within reach and
# nearer than its own, and the leaf's registers arrive within window of
# the registers of its own leaf. Returns the new leaf's name, or nothing.
proc rehang_far_sink {pin leaves reach window} {
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  set root  [[tree_root_net $net] getName]
  if {![dict exists $leaves $root]} {
    return {}
  }
  lassign [iterm_point $iterm] x y
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      lassign [iterm_point $candidate] x_own y_own
    }
  }
  set own_distance [expr {abs($x - $x_own) + abs($y - $y_own)}]
  set own_arrival  [leaf_register_arrival $net $iterm]
  set best {}
  set best_distance $reach
  foreach leaf [dict get $leaves $root] {
    if {$leaf eq $net || [$leaf isDoNotTouch]} {
      continue
    }
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        lassign [iterm_point $candidate] x_leaf y_leaf
        set distance [expr {abs($x - $x_leaf) + abs($y - $y_leaf)}]
        if {$distance < $best_distance && $distance < $own_distance} {
          set arrival [leaf_register_arrival $leaf {}]
          if {$own_arrival eq {} || ($arrival ne {} && abs($arrival - $own_arrival) <= $window)} {
            set best_distance $distance
            set best $leaf
          }
        }
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  puts [format "clock sink %s: %.1f um from its leaf %s, moved to %s at %.1f um" \
    [get_full_name $pin] $own_distance [$net getName] [$best getName] $best_distance]
  $iterm disconnect
  $iterm connect $best
  return [$best getName]
}

# The cells that drive each path within the margin, from the path's start
# point on: what lies ahead of a register, clock gate, macro or lane is the
# clock network. Returns the number of endpoints and, for each driver on
# each path, its cell, master and output pin.
proc setup_path_drivers {margin count} {
  set ends [find_timing_paths -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set drivers {}
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      # A port has no cell.
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram|mrx_lane)} $master]} {
        # The path's start: what lies before it is the clock network.
        if {[get_property $pin direction] eq "output"} {
          break
        }
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      lappend drivers [list $cell $master $pin]
    }
  }
  return [list [llength $ends] $drivers]
}

# Every combinational cell on a path short of the margin moves to the low
# threshold twin. Flops, clock gates and the clock network keep theirs.
proc swap_setup {margin rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [setup_path_drivers $margin 100000] ends drivers
    if {$ends == 0} {
      break
    }
    set cells {}
    foreach driver $drivers {
      lassign $driver cell master
      if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
        dict set cells [get_full_name $cell] [list $cell ${base}_ASAP7_75t_L]
      }
    }
    set swapped 0
    dict for {name swap} $cells {
      lassign $swap cell twin
      set lib_cell [lindex [get_lib_cells -quiet */$twin] 0]
      if {$lib_cell ne ""} {
        replace_cell $cell $lib_cell
        incr swapped
      }
    }
    puts "swap round $round: $ends endpoints within the margin, $swapped cells swapped"
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

# The next drive strength of a cell's family, in the same flavour
proc larger_drive {master} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_([RLS]+)$} $master -> base drive fast flavour]} {
    return {}
  }
  set best {}
  set best_drive 1000
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $lib_cell]
    if {![regexp "^[string map {. \\.} $base]x(\\d+)f?_ASAP7_75t_${flavour}\$" $name -> size]} {
      continue
    }
    if {$size > $drive && $size < $best_drive} {
      set best $lib_cell
      set best_drive $size
    }
  }
  return $best
}

# Setup by sizing: on each path still within the margin, every driver
# whose output slew is over slew_limit takes the next drive strength of
# its family. Sizes change footprints, so the cells must be legalised and
# their nets routed again.
proc size_setup {margin slew_limit} {
  lassign [setup_path_drivers $margin 1000] ends drivers
  set cells {}
  foreach driver $drivers {
    lassign $driver cell master pin
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      dict set cells [get_full_name $cell] [list $cell $master $slew]
    }
  }
  set sized 0
  dict for {name entry} $cells {
    lassign $entry cell master slew
    set larger [larger_drive $master]
    if {$larger eq ""} {
      continue
    }
    puts [format "size: %s %s at %.1f ps to %s" $name $master $slew [get_name $larger]]
    replace_cell $cell $larger
    incr sized
  }
  puts "size: $sized cells"
  return $sized
}

# ============================================================================
# Snapshot and legalisation
# ============================================================================

# Each instance's master, location and orientation before the edits
proc eco_snapshot {array_name} {
  upvar #0 $array_name before
  array set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Old cells whose footprint held are locked, so that only new and resized
# cells move. Cells that are new, resized or moved leave their nets' wires
# wrong: the procedure returns those nets as a dictionary by name.
proc eco_legalise {array_name} {
  upvar #0 $array_name before
  set db_block [ord::get_db_block]
  set locked {}
  set changed {}
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      lappend changed $inst
      continue
    }
    set old_master [lindex $before($name) 0]
    set new_master [[$inst getMaster] getName]
    if {[cell_base $old_master] ne [cell_base $new_master]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lrange $before($name) 1 2] ne
        [list [$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  # In name order, not by the handles' text, which is their address
  set changed [lmap entry [lsort -unique -index 0 [lmap inst $changed {
    list [$inst getName] $inst
  }]] {lindex $entry 1}]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: [llength $changed] new, resized or moved cells, [dict size $nets] nets changed"
  return $nets
}

# ============================================================================
# Extraction
# ============================================================================

# extract_parasitics orders every routed wire of the session in place, and
# the detailed router then reads an ordered wire wrongly: each segment after
# a via that steps down again lands on the via's upper layer. On the top's
# run 011 database that puts over a third of all segments on a wrong layer,
# and the incremental detailed routes of runs 010 and 011 met over a million
# markers in their first pass. The extraction therefore runs in an OpenROAD
# session of its own, and the ECO session reads only its SPEF.
proc eco_extract {database spef} {
  set script [file rootname $spef].extract.tcl
  set channel [open $script w]
  puts $channel "set_thread_count $::env(THREADS)"
  puts $channel "read_db $database"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  file delete $script
}

# ============================================================================
# Routing
# ============================================================================

proc eco_detailed_route {stage antenna_margin} {
  set route_arguments [list \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -droute_end_iter 64 -or_seed 1 -verbose 1 \
    -output_drc $::report_dir/${stage}_drc.rpt]
  detailed_route {*}$route_arguments

  # Diodes where a net breaks the ratio, then the changed nets again
  set rounds 0
  while {[check_antennas -report_file $::report_dir/${stage}_antennas.rpt] > 0 && $rounds < 3} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route {*}$route_arguments
    incr rounds
  }
  check_route_markers $::report_dir/${stage}_drc.rpt

  global_connect
  check_supplies
}

proc eco_destroy_signal_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: $destroyed wires destroyed"
}

# Every signal wire is destroyed and every net routed again from its guides,
# which are the same as before for every net that no change touched. It
# took 78 minutes on 8 threads for the second stage (run 011), and moved
# the slack of untouched paths by a few picoseconds (run 010).
proc eco_route_all {stage antenna_margin} {
  global_route -end_incremental
  eco_destroy_signal_wires
  check_placement -verbose
  global_connect

  eco_detailed_route $stage $antenna_margin
}
