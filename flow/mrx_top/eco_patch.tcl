# ----------------------------------------------------------------------------
# eco_patch.tcl : a small second ECO round on the routed database
# ----------------------------------------------------------------------------

# The first ECO stage's new cells and wires leave a few misses of their own
# (run 010: setup -5.9 ps, hold -13.3 ps at FF, 44 pins over the slew limit,
# 9 port registers clocked early). This round mends them on the first
# stage's routed database:
#   1 setup by threshold swaps, which keep every cell's footprint and pins
#   2 slew by swapping the slow nets' drivers to their low threshold twins,
#     then repair_design for what is left, with scan_en and test_mode free
#   3 port registers clocked early against the mean get a leaf buffer
#   4 hold by delay buffers
#   5 setup again by swaps
# Only new, resized and moved cells are legalised. Every signal wire is then
# routed again from its guides, as in the first stage: in run 015 the
# incremental route of this stage's 88 changed nets read 2,500 violations
# across the die in its first pass and stopped on DRT-1231 at a kept scan
# flop's pin in its third, 25 minutes in, before the full reroute ran.

set block      mrx_top
set build_dir  build/$block
set report_dir $build_dir/reports

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/save.tcl
source flow/$block/setup.tcl
source flow/lib/eco_procs.tcl

set_thread_count $::env(THREADS)

set corners {ss ff}
source flow/lib/corners.tcl

read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints $sdc_files
source flow/lib/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Settings
# ============================================================================

# Margins over this stage's own extraction. On the first stage's database
# sign-off read the worst setup path 6.9 ps worse than the extraction here
# (-5.9 against +1.0 ps), and the worst hold path the same to 0.1 ps (run
# 010). Flat timing read hold from the lanes' outputs 4.2 ps short where
# the lanes' fast views left none, so hold keeps 6 ps.
set patch_setup_margin  12.0
set patch_swap_rounds   8
set patch_hold_margin   6.0
# The lanes' inputs come from the antenna ports over long wires in the
# strip between the die's edge and the lanes, whose delay this stage's full
# reroute changes: in run 017 lane1_data[36] was at this margin here and
# read -5.9 ps at the trim stage, and on that database 26 lane inputs read
# under +10 ps (trim stage probe). A buffer added there by the trim stage
# cannot be routed incrementally (29 of them left 99 shorts in the strip,
# same probe), so each lane input within 20 ps of a hold miss on the
# extracted wires gets its delay buffers here, before the reroute: one for
# each 11 ps that it lacks (a BUFx2 with a short load took 11.3 to 11.6 ps
# at FF on these paths, run 017), up to six, and only as far as its setup
# slack at SS allows 30 ps a buffer over the lane setup margin
# (lane_setup_margin, which flat timing needs): in run 021 four such
# buffers took 119.6 ps of lane1_valid's setup at SS (223.7 to 104.1 ps),
# and at 25 ps a buffer run 022 gave lane0_valid and lane3_valid four
# buffers from 228.3 and 225.5 ps, about 105 ps left. repair_timing
# does not serve: once it has begun it estimates every net from placement,
# and on run 017's first-stage database it found 95 endpoints within a
# margin raised by 14 ps on these clocks and inserted 2 buffers (probe).
# The buffers stand beside the net's driver, and the count makes up the
# driver stage that they relieve (lane_input_driver, lane_hold_repair).
set patch_lane_hold_target  20.0
set patch_lane_hold_step    11.0
set patch_lane_hold_most    6
set patch_lane_setup_step   30.0
set patch_lane_hold_buffer  BUFx2_ASAP7_75t_$vt_primary
# Sign-off's slew limit is 320 ps at every corner.
set patch_slew_limit    300.0
set patch_slew_margin   8
set patch_slew_buffer   BUFx4_ASAP7_75t_$vt_primary
# Sign-off holds the registers on clk_core's port paths within 5% of the
# period (47.05 ps) of their mean clock arrival at every corner.
set patch_port_clock    clk_core
set patch_port_window   35.0
set patch_port_buffer   BUFx4_ASAP7_75t_$vt_primary

set scan_ports          {scan_en test_mode}
set scan_port_driver    BUFx4_ASAP7_75t_$vt_primary

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

eco_extract $build_dir/5_3_eco.odb $build_dir/5_4_patch.input.spef
eco_read_parasitics $build_dir/5_4_patch.input.spef $corners
report_eco "routed"

set db_block [ord::get_db_block]
eco_snapshot before
global_route -start_incremental

# ============================================================================
# 1 Setup by threshold swaps
# ============================================================================

swap_setup $patch_setup_margin $patch_swap_rounds
report_eco "after setup swaps"

# ============================================================================
# 2 Slew
# ============================================================================

# The pins over the limit at any loaded corner, by net
proc slow_nets {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict lappend nets [get_full_name $net] $pin
      }
    }
  }
  return $nets
}

# In the functional mode scan_en and test_mode are constants, so their
# trees' slews show only with the ports free.
set scan_port_objects [get_ports $scan_ports]
unset_case_analysis $scan_port_objects
set_driving_cell -lib_cell $scan_port_driver -pin Y $scan_port_objects

set slew_swaps 0
dict for {name pins} [slow_nets $patch_slew_limit] {
  set driver [net_driver [get_nets $name]]
  if {$driver eq ""} {
    continue
  }
  set master [get_property $driver ref_name]
  set inst [sta::sta_to_db_inst $driver]
  if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    puts "slew: [llength $pins] pins of $name over the limit, driver [get_full_name $driver] $master has no twin"
    continue
  }
  set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_L] 0]
  if {$twin ne ""} {
    puts "slew: [llength $pins] pins of $name over the limit, driver [get_full_name $driver] $master to its twin"
    replace_cell $driver $twin
    incr slew_swaps
  }
}
puts "slew: $slew_swaps drivers swapped"
set left [slow_nets $patch_slew_limit]
puts "slew: [dict size $left] nets left over $patch_slew_limit ps after the swaps"

# Swaps keep the nets, so the extracted parasitics still hold. Buffers from
# here on change nets, which are estimated again from placement.
eco_read_parasitics $build_dir/5_4_patch.input.spef $corners
if {[dict size $left] > 0} {
  repair_design -slew_margin $patch_slew_margin
}

# repair_design finds these nets by their extracted slews, but then sizes its
# buffering on its own wire estimate, which read 227 and 237 ps on the two
# nets that sign-off failed at 328 and 332 ps (run 011), so it added nothing.
# A net still over the limit therefore gets one buffer halfway between its
# driver and its slow loads, which then hang on the buffer.
set slew_buffers 0
dict for {name pins} [slow_nets $patch_slew_limit] {
  set driver_pin [lindex [get_pins -of_objects [get_nets $name] -filter "direction==output"] 0]
  if {$driver_pin eq ""} {
    continue
  }
  lassign [pin_point $driver_pin] driver_x driver_y
  set xs 0.0
  set ys 0.0
  foreach pin $pins {
    lassign [pin_point $pin] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set count [llength $pins]
  set location [list [expr {($driver_x + $xs / $count) / 2.0}] [expr {($driver_y + $ys / $count) / 2.0}]]
  puts "slew: $count pins of $name still over the limit, a buffer at $location"
  insert_buffer -buffer_cell $patch_slew_buffer -net [get_nets $name] -load_pins $pins \
    -location $location -buffer_name patch_slew -net_name patch_slew_net
  incr slew_buffers
}
puts "slew: $slew_buffers buffers on long nets"
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_4_patch.shift_drv.rpt
set_case_analysis 0 $scan_port_objects
report_eco "after slew repair"

# ============================================================================
# 3 Port registers clocked early
# ============================================================================

# A register on a port path whose clock comes more than the window before
# the mean of all of them gets a buffer on its clock pin, which adds about
# 20 ps at SS. Registers of one leaf net share one buffer.
proc port_registers {clock_name} {
  set cells {}
  # A path's pins run from its endpoint back to its clock source.
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [lindex [[$path_end path] pins] 0]
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
        dict set cells [get_full_name $cell] 1
        break
      }
    }
  }
  # Flops only: the lanes' timing views and the SRAMs have clock pins too,
  # but sign-off's mean counts the flops alone.
  set clock_pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $cells $name] && [regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      dict set clock_pins $name $pin
    }
  }
  return $clock_pins
}

set clock_pins [port_registers $patch_port_clock]
set arrivals {}
set sum 0.0
dict for {name pin} $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  dict set arrivals $name $arrival
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [dict size $arrivals]}]
puts [format "port registers of %s: %d, mean clock arrival %.1f ps" \
  $patch_port_clock [dict size $arrivals] $mean]

set early {}
dict for {name arrival} $arrivals {
  if {$arrival < $mean - $patch_port_window} {
    set pin [dict get $clock_pins $name]
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    puts [format "port register %s: clock at %.1f ps" $name $arrival]
  }
}
set port_buffers 0
dict for {name pins} $early {
  set xs 0.0
  set ys 0.0
  foreach pin $pins {
    lassign [pin_point $pin] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell $patch_port_buffer -net [get_nets $name] -load_pins $pins \
    -location [list [expr {$xs / $count}] [expr {$ys / $count}]] \
    -buffer_name patch_port_leaf -net_name patch_port_leaf_net
  incr port_buffers
}
puts "port registers: $port_buffers leaf buffers"
report_eco "after port registers"

# ============================================================================
# 4 Hold
# ============================================================================

# Lane inputs first, on the extracted wires.
lane_hold_repair [lane_hold_list $patch_lane_hold_target] $patch_lane_hold_target \
  $patch_lane_hold_step $patch_lane_hold_most $lane_setup_margin $patch_lane_setup_step \
  $patch_lane_hold_buffer patch_lane_hold

# repair_timing takes the routed source for a routed design, so the check
# answers no for the length of this call.
rename design_is_routed patch_design_is_routed
proc design_is_routed {args} {
  return 0
}
repair_timing -hold -hold_margin $patch_hold_margin
rename design_is_routed {}
rename patch_design_is_routed design_is_routed
report_eco "after hold repair"

# ============================================================================
# 5 Setup again
# ============================================================================

swap_setup $patch_setup_margin $patch_swap_rounds
report_eco "after second swaps"

# ============================================================================
# Legalise the changes and route
# ============================================================================

eco_legalise before
eco_route_all 5_4_patch $antenna_margin

file delete $build_dir/5_4_patch.input.spef
save_stage 5_4_patch
