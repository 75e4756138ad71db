# ----------------------------------------------------------------------------
# idle_power.tcl : standard-cell power of idle and workload at TT
# ----------------------------------------------------------------------------

set limit     0.15
set scope     mrx_power/bench/dut
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach name {TOP_NETLIST LANE_NETLIST IDLE_SAIF LOAD_SAIF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "IDLE POWER FAIL: $name not given or missing"
    exit 1
  }
}

# ============================================================================
# Libraries and netlists
# ============================================================================

# Timing groups on output pins of the kit's views, harmless here
suppress_msg 1212
foreach flavour {R L SL} {
  foreach group [list AO_${flavour}VT_TT_nldm_211120.lib.gz INVBUF_${flavour}VT_TT_nldm_220122.lib.gz \
                   OA_${flavour}VT_TT_nldm_211120.lib.gz SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz \
                   SEQ_${flavour}VT_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Tap, fill and decap cells have no Liberty view and become black boxes.
# Any other black box is a cell whose power would go missing.
sta::redirect_string_begin
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mrx_top
set link_report [sta::redirect_string_end]
foreach {-> master} [regexp -all -inline {module (\S+) not found} $link_report] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    puts "IDLE POWER FAIL: no Liberty view of $master"
    exit 1
  }
}

# ============================================================================
# Clocks and parasitics
# ============================================================================

create_clock -name clk_core -period 941 [get_ports clk_core]
foreach lane {0 1 2 3} {
  create_clock -name clk_lane$lane -period 1882 [get_ports clk_lane$lane]
}
create_clock -name clk_fab -period 4000 [get_ports clk_fab]
source constraints/common.sdc

# A netlist without a clock tree drives every clock pin from its port, so
# its clocks stay ideal with a typical slew. A built tree is propagated.
set core_loads [llength [get_pins -quiet -of_objects [get_nets clk_core] -filter "direction == input"]]
if {$core_loads > 64} {
  set_clock_transition 20 [all_clocks]
  puts "clock tree: none ($core_loads loads on clk_core), ideal clocks with 20 ps slew"
} else {
  set_propagated_clock [all_clocks]
  puts "clock tree: built ($core_loads loads on clk_core), propagated clocks"
}

set parasitics {}
if {[info exists ::env(SPEF_TOP)] && $::env(SPEF_TOP) ne ""} {
  read_spef $::env(SPEF_TOP)
  lappend parasitics "top from [file tail $::env(SPEF_TOP)]"
}
if {[info exists ::env(SPEF_LANE)] && $::env(SPEF_LANE) ne ""} {
  foreach lane {0 1 2 3} {
    read_spef -path u_lane$lane $::env(SPEF_LANE)
  }
  lappend parasitics "lanes from [file tail $::env(SPEF_LANE)]"
}
if {$parasitics eq ""} {
  set parasitics "none, pin capacitance only"
} else {
  set parasitics [join $parasitics ", "]
}
puts "parasitics: $parasitics"

# ============================================================================
# Power of one window
# ============================================================================

# design_power gives internal, switching, leakage and total for the whole
# design, then for the sequential, combinational, clock, macro and pad groups.
# The fakeram views do not mark their cells as macros, so the SRAM power is
# taken out instance by instance.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
if {[llength $macros] != 16} {
  puts "IDLE POWER FAIL: [llength $macros] SRAM instances found, 16 expected"
  exit 1
}

proc window_power {name saif} {
  global scope macros

  sta::redirect_string_begin
  read_saif -scope $scope $saif
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missed]} {
    puts "IDLE POWER FAIL: no activity read for the $name window"
    exit 1
  }
  set share [expr {double($annotated) / ($annotated + $missed)}]
  if {$share < 0.95} {
    puts [format "IDLE POWER FAIL: the %s activity names %.1f%% of the pins" $name [expr {$share * 100}]]
    exit 1
  }

  set design [sta::design_power [sta::cmd_scene]]
  set total [lindex $design 3]
  set clock [lindex $design 15]
  set macro_total 0.0
  foreach cell $macros {
    set macro_total [expr {$macro_total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  set cells [expr {$total - $macro_total}]
  if {![string is double -strict $cells] || $cells <= 0.0} {
    puts "IDLE POWER FAIL: no power for the $name window"
    exit 1
  }
  puts [format "%-9s %9.3f %9.3f %9.3f %9.3f %9d %6.1f%%" $name [expr {$cells * 1e3}] [expr {$clock * 1e3}] \
          [expr {$macro_total * 1e3}] [expr {$total * 1e3}] $annotated [expr {$share * 100}]]
  return $cells
}

puts ""
puts [format "%-9s %9s %9s %9s %9s %9s %7s" window "cells mW" "clock mW" "SRAM mW" "all mW" "pins" "share"]
set idle_power [window_power idle $::env(IDLE_SAIF)]
set load_power [window_power workload $::env(LOAD_SAIF)]
set ratio [expr {$idle_power / $load_power}]

puts ""
puts [format "idle %.3f mW, workload %.3f mW, standard cells only" [expr {$idle_power * 1e3}] \
        [expr {$load_power * 1e3}]]
if {$ratio <= $limit} {
  puts [format "IDLE POWER PASS ratio %.4f (limit %.2f)" $ratio $limit]
} else {
  puts [format "IDLE POWER FAIL ratio %.4f (limit %.2f)" $ratio $limit]
  exit 1
}
