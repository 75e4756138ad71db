# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

# ============================================================================
# Targets by level
# ============================================================================

# Pin sides name each edge's ports by pattern, and * takes the ports named on
# no other edge. Chains give the stitched chains on each clock, and passes the
# lane chains that cross the level. Orientations keep every macro's pins on
# the side that faces its channel.
set target_utilization(mrx_lane)   0.58
set target_utilization(mrx_top)    0.52
set target_top_layer(mrx_lane)     M5
set target_top_layer(mrx_top)      M7
set target_supply_layer(mrx_lane)  M5
set target_supply_layer(mrx_top)   M9
set target_scan_width(mrx_lane)    4
set target_scan_width(mrx_top)     32
set target_chains(mrx_lane)        {clk_core 3 clk_lane 1}
set target_chains(mrx_top)         {clk_fab 1 clk_core 15}
set target_passes(mrx_lane)        0
set target_passes(mrx_top)         16
set tolerance                      0.02
set chain_length                   1000
set lane_channel                   12.0

set target_pin_sides(mrx_lane) {
  west  {clk_lane rst_lane_n lane_data* lane_valid}
  east  {*}
}
set target_pin_sides(mrx_top) {
  west  {clk_lane* rst_lane* lane*}
  east  {llr*}
  north {clk_fab rst_fab_n ahb_*}
  south {clk_core rst_core_n test_mode scan_en scan_in* scan_out*}
}
set target_orients {
  fakeram_256x64  {R0 MY}
  fakeram_256x128 {R0 MY}
  mrx_lane        {R0 MX}
}

# ============================================================================
# Design and settings
# ============================================================================

set failures 0
proc result {check passed detail} {
  global failures
  if {$passed} {
    puts "PASS $check $detail"
  } else {
    puts "FAIL $check $detail"
    incr failures
  }
}

set block  $::env(BLOCK)
set design $::env(DESIGN)

source flow/lib/platform.tcl
if {[catch {source flow/$block/setup.tcl} message]} {
  result settings 0 "flow/$block/setup.tcl: $message"
  exit 1
}

if {![file exists $design]} {
  result design 0 "$design is missing"
  exit 1
}
if {[file extension $design] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[info exists block_lefs]} {
    foreach lef $block_lefs {
      read_lef $lef
    }
  }
  read_def $design
} else {
  read_db $design
}

set chip  [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$chip getDieArea]
set core  [$chip getCoreArea]
set tech  [ord::get_db_tech]
set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}

set macros {}
set cell_area 0.0
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# ============================================================================
# Utilization
# ============================================================================

# At the top, lanes and the channels between them leave the core, and the
# SRAMs count as cells.
set free_area [expr {double([$core dx]) * [$core dy]}]
set lanes {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "mrx_lane"} {
    lappend lanes $macro
    set box [$macro getBBox]
    set cell_area [expr {$cell_area - double([$box getDX]) * [$box getDY]}]
  }
}
if {[llength $lanes] > 0} {
  set xs {}
  set ys {}
  foreach lane $lanes {
    set box [$lane getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set column_width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set column_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set free_area [expr {$free_area - double($column_width) * $column_height}]
}
set measured [expr {$free_area > 0 ? $cell_area / $free_area : 0.0}]
result utilization [expr {abs($measured - $target_utilization($block)) <= $tolerance}] \
  [format "%.3f against %.2f within %.2f" $measured $target_utilization($block) $tolerance]

# ============================================================================
# Keep-outs
# ============================================================================

set blocked 0
foreach macro $macros {
  set box  [$macro getBBox]
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    result keepouts 0 "[$macro getName] has no halo"
    incr blocked
    continue
  }
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach inst [$chip getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      result keepouts 0 "[$inst getName] lies in the halo of [$macro getName]"
      incr blocked
      break
    }
  }
}
if {$blocked == 0} {
  result keepouts 1 "[llength $macros] macros with clear halos"
}

if {[llength $lanes] > 1} {
  set bottoms {}
  foreach lane $lanes {
    lappend bottoms [list [[$lane getBBox] yMin] [[$lane getBBox] yMax]]
  }
  set bottoms [lsort -integer -index 0 $bottoms]
  set widest 0.0
  for {set i 1} {$i < [llength $bottoms]} {incr i} {
    set gap [expr {double([lindex $bottoms $i 0] - [lindex $bottoms [expr {$i - 1}] 1]) / $dbu}]
    set widest [expr {max($widest, $gap)}]
  }
  result lane_channels [expr {$widest <= $lane_channel}] \
    [format "widest %.2f um against %.1f um" $widest $lane_channel]
}

# ============================================================================
# Pin sides
# ============================================================================

set edge_of {}
foreach bterm [$chip getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set edge {}
  foreach {side distance} $distances {
    if {$distance == 0} {
      set edge $side
    }
  }
  dict set edge_of $name $edge
}

set misplaced {}
dict for {name edge} $edge_of {
  set wanted {}
  foreach {side patterns} $target_pin_sides($block) {
    foreach pattern $patterns {
      if {$pattern ne "*" && [string match $pattern $name] && $wanted eq ""} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    foreach {side patterns} $target_pin_sides($block) {
      if {"*" in $patterns} {
        set wanted $side
      }
    }
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name ([expr {$edge eq "" ? "off the edge" : $edge}], wanted $wanted)"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] == 0 ? "[dict size $edge_of] pins" : [join $misplaced ", "]}]

# ============================================================================
# Macro orientation
# ============================================================================

set turned {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {![dict exists $target_orients $master] || [$macro getOrient] ni [dict get $target_orients $master]} {
    lappend turned "[$macro getName] ($master [$macro getOrient])"
  }
}
result macro_orientation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] == 0 ? "[llength $macros] macros" : [join $turned ", "]}]

# ============================================================================
# Scan
# ============================================================================

set missing {}
foreach port {scan_en test_mode} {
  if {[$chip findBTerm $port] eq "NULL"} {
    lappend missing $port
  }
}
for {set i 0} {$i < $target_scan_width($block)} {incr i} {
  foreach port [list scan_in\[$i\] scan_out\[$i\]] {
    if {[$chip findBTerm $port] eq "NULL"} {
      lappend missing $port
    }
  }
}
result scan_ports [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] == 0 ? "$target_scan_width($block) chains" : "missing [join $missing {, }]"}]

# A flop's domain is the port that its clock comes from, traced back through
# clock gates, buffers and inverters. Each clock net is traced once.
set clock_ports {}
proc clock_port {net} {
  global clock_ports
  if {![dict exists $clock_ports $net]} {
    dict set clock_ports $net unknown
    foreach bterm [$net getBTerms] {
      dict set clock_ports $net [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            dict set clock_ports $net [clock_port [$input getNet]]
          }
        }
      }
    }
  }
  return [dict get $clock_ports $net]
}

# Where a chain goes from a net, through buffers and inverters: a scan output,
# a flop's scan input or a lane's scan input.
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock] && [string match scan_in* $pin]} {
      lappend loads [list lane $inst $pin]
    } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend loads [list flop $inst $pin]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

# A scan output that no chain reaches must be held at 0 by a tie cell.
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[string match TIELO* [$master getName]]} {
        return 1
      }
      if {[regexp {^BUF} [$master getName]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            return [tied_low [$input getNet]]
          }
        }
      }
    }
  }
  return 0
}

set plain_flops 0
set scan_flops  0
foreach inst [$chip getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain_flops
  }
  if {[string match SDF* $master]} {
    incr scan_flops
  }
}
result scan_flops [expr {$plain_flops == 0}] "$plain_flops flops without scan"

# Chains from each scan input
set chained      {}
set broken       {}
set unused       {}
set passes       {}
set long_chains  {}
set mixed        {}
set bad_ends     {}
set first_stage  {\.meta(\\?\[\d+\\?\])?_reg$}
for {set bit 0} {$bit < $target_scan_width($block)} {incr bit} {
  set scan_in [$chip findBTerm scan_in\[$bit\]]
  if {$scan_in eq "NULL"} {
    continue
  }
  set net   [$scan_in getNet]
  set flops {}
  set lanes {}
  set end   {}
  while {[llength $flops] <= $scan_flops} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] loads"
      break
    }
    lassign [lindex $loads 0] kind object name
    if {$kind eq "port"} {
      set end $name
      break
    } elseif {$kind eq "flop"} {
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    } else {
      lappend lanes [list $object $name]
      set net [[$object findITerm [string map {scan_in scan_out} $name]] getNet]
    }
    if {$net eq "NULL"} {
      set end "an open output"
      break
    }
  }

  if {$end eq "0 loads" && [llength $flops] == 0 && [llength $lanes] == 0} {
    if {[tied_low [[$chip findBTerm scan_out\[$bit\]] getNet]]} {
      lappend unused $bit
    } else {
      lappend broken "scan_out\[$bit\] is neither in a chain nor tied low"
    }
    continue
  }
  if {$end ne "scan_out\[$bit\]"} {
    lappend broken "scan_in\[$bit\] ends at $end"
    continue
  }

  # Lane chains cross the top from bit 4j + c to lane j's chain c.
  if {[llength $lanes] > 0} {
    lassign [lindex $lanes 0] lane pin
    regexp {(\d+)$} [$lane getName] -> j
    regexp {(\d+)} $pin -> c
    if {[llength $lanes] > 1 || [llength $flops] > 0 || $bit != 4 * $j + $c} {
      lappend broken "scan_in\[$bit\] reaches [$lane getName]/$pin"
    } else {
      lappend passes $bit
    }
    continue
  }

  set domains {}
  foreach flop $flops {
    dict incr domains [clock_port [[$flop findITerm CLK] getNet]]
  }
  if {[dict size $domains] > 1} {
    lappend mixed "chain $bit ($domains)"
  }
  if {[llength $flops] > $chain_length} {
    lappend long_chains "chain $bit ([llength $flops])"
  }
  if {[regexp $first_stage [[lindex $flops end] getName]]} {
    lappend bad_ends "chain $bit ([[lindex $flops end] getName])"
  }
  dict lappend chained [lindex [dict keys $domains] 0] [llength $flops]
}

# Chain count by clock, with every scan flop in a chain
set counted 0
set found   {}
dict for {domain lengths} $chained {
  foreach length $lengths {
    incr counted $length
  }
  dict set found $domain [llength $lengths]
}
dict for {domain count} $target_chains($block) {
  if {![dict exists $found $domain] || [dict get $found $domain] != $count} {
    lappend broken "$domain has [expr {[dict exists $found $domain] ? [dict get $found $domain] : 0}] chains, wanted $count"
  }
}
dict for {domain count} $found {
  if {![dict exists $target_chains($block) $domain]} {
    lappend broken "$domain has $count chains, wanted none"
  }
}
if {$counted != $scan_flops} {
  lappend broken "[expr {$scan_flops - $counted}] of $scan_flops scan flops in no chain"
}
if {[llength $passes] != $target_passes($block)} {
  lappend broken "[llength $passes] lane chains pass through, wanted $target_passes($block)"
}

set summary {}
dict for {domain lengths} $chained {
  lappend summary "$domain [llength $lengths] ([join $lengths { }])"
}
result scan_chains [expr {[llength $broken] == 0}] [expr {[llength $broken] == 0 ? \
  "[join $summary {, }], [llength $passes] lane chains, [llength $unused] unused" : [join [lrange $broken 0 9] ", "]}]
result chain_lengths [expr {[llength $long_chains] == 0}] \
  [expr {[llength $long_chains] == 0 ? "at most $chain_length flops" : [join $long_chains ", "]}]
result chain_domains [expr {[llength $mixed] == 0}] \
  [expr {[llength $mixed] == 0 ? "one clock a chain" : [join $mixed ", "]}]
result chain_ends [expr {[llength $bad_ends] == 0}] \
  [expr {[llength $bad_ends] == 0 ? "no chain ends on a synchroniser's first stage" : [join $bad_ends ", "]}]

# ============================================================================
# Routing layers
# ============================================================================

set limit [lsearch $layer_order $target_top_layer($block)]
set wrong {}
foreach {name layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set highest [lindex [split $layers -] end]
  if {[lsearch $layer_order $highest] != $limit && !($name eq "clock_layers" && [lsearch $layer_order $highest] < $limit)} {
    lappend wrong "setting $name is $layers"
  }
}
foreach name [info vars *pin_layer*] {
  set highest [expr {$name eq "supply_pin_layer" ? $target_supply_layer($block) : $target_top_layer($block)}]
  if {[lsearch $layer_order [set $name]] > [lsearch $layer_order $highest]} {
    lappend wrong "setting $name is [set $name]"
  }
}
foreach bterm [$chip getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set highest [expr {[$bterm getSigType] in {POWER GROUND} ? $target_supply_layer($block) : $target_top_layer($block)}]
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $highest]} {
        lappend wrong "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$chip getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > [lsearch $layer_order $target_supply_layer($block)]} {
        lappend wrong "[$net getName] strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
result routing_layers [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] == 0 ? "M1 to $target_top_layer($block), supply to $target_supply_layer($block)" : [join [lrange $wrong 0 9] ", "]}]

exit [expr {$failures > 0}]
