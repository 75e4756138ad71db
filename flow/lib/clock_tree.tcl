# ----------------------------------------------------------------------------
# clock_tree.tcl : walking, measuring and padding built clock trees
# ----------------------------------------------------------------------------

# Buffers and inverters pass a tree on. Anything else is a sink.
proc tree_passes {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The database escapes brackets that are not bus indices.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "clock: no instance $name"
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Nets of a tree that drive at least one sink
proc tree_leaves {net} {
  set leaves {}
  set nets   [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets current]
    set leaf 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_passes $inst]} {
        # The tree builder's dummy loads drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Clock pins of the registers and macros that a tree reaches
proc tree_sinks {net} {
  set sinks {}
  foreach leaf [tree_leaves $net] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal] && ![tree_passes [$iterm getInst]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Late arrival at the slow corner, in ps
proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean insertion of each region, the always-on branch and each lane. A lane
# counts from its clk_core pin plus the insertion that its view records.
proc region_latencies {gate_outputs always_on_net lane_insertion} {
  set latencies {}
  foreach net [concat $gate_outputs [list $always_on_net]] {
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

# One buffer between a tree's driver and the tree, placed on the driver
proc delay_root {net master round} {
  set block  [ord::get_db_block]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set name   [string map {[ _ ] _ . _ \\ {}} [$net getName]]_delay$round
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set middle [odb::dbNet_create $block ${name}_in]
  $middle setSigType CLOCK
  $driver disconnect
  $driver connect $middle
  [$inst findITerm A] connect $middle
  [$inst findITerm Y] connect $net
  set box [[$driver getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMax]
  $inst setPlacementStatus PLACED
}

# Insertion inside the lane, from the line that its slow view carries
proc lane_view_insertion {} {
  set channel [open build/mrx_lane/views/mrx_lane_slow.insertion]
  set line    [gets $channel]
  close $channel
  if {![regexp {^clk_core mean ([0-9.]+)} $line -> insertion]} {
    error "clock: no clk_core insertion in the lane's slow view"
  }
  return $insertion
}

# Arrival at each gate's input and output, and the spread over the gates
proc report_gates {file gates} {
  set block   [ord::get_db_block]
  set channel [open $file w]
  set outputs {}
  foreach gate $gates {
    set inst [find_inst $gate]
    set in   [arrival [$inst findITerm CLK]]
    set out  [arrival [$inst findITerm GCLK]]
    lappend outputs $out
    puts $channel [format "%-24s in %6.1f ps  out %6.1f ps" $gate $in $out]
  }
  puts $channel [format "gate outputs %.1f to %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] \
    [expr {[tcl::mathfunc::max {*}$outputs] - [tcl::mathfunc::min {*}$outputs]}]]
  close $channel
  puts [exec cat $file]
}
