# ----------------------------------------------------------------------------
# stitch.tcl : scan chains stitched by placed location
# ----------------------------------------------------------------------------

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

# Points are {along depth instance}. Bands of the given depth are taken in
# order, each swept along the edge the other way from the band before.
proc serpentine {points band direction} {
  set bands {}
  foreach point $points {
    dict lappend bands [expr {[lindex $point 1] / $band}] $point
  }
  set order {}
  set sweep -increasing
  foreach index [lsort -integer $direction [dict keys $bands]] {
    foreach point [lsort -integer -index 0 $sweep [dict get $bands $index]] {
      lappend order [lindex $point 2]
    }
    set sweep [expr {$sweep eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

# Cells back to the tie cell
proc remove_constant {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] drives a scan output and holds no constant"
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads [llength [$input getBTerms]]
      foreach load [$input getITerms] {
        incr loads [$load isInputSignal]
      }
      if {$loads == 0} {
        remove_constant $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Port buffers go beside their pin, just inside the core.
proc port_buffer {name port input output} {
  set design [ord::get_db_block]
  set core   [$design getCoreArea]
  set pin    [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]

  lassign $::buffer_cell master_name input_pin output_pin
  set buffer [odb::dbInst_create $design [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm $input_pin]  connect $input
  [$buffer findITerm $output_pin] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ============================================================================
# Chains
# ============================================================================

set design        [ord::get_db_block]
set die           [$design getDieArea]
set band          [expr {round($scan_band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set longest_chain 1000
set first_stage   {\.meta(\\?\[\d+\\?\])?_reg$}

# Flops by clock
set flops_by_clock {}
foreach inst [$design getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {clock flops} $flops_by_clock {
  if {![dict exists $scan_chains $clock]} {
    error "scan: [llength $flops] flops on $clock, which has no chain"
  }
}

# Each clock's flops are cut across the edge that holds its scan ports into
# one strip a chain, strips in the order of their ports. A chain runs away
# from the edge in the first half of its strip and back in the second. No
# chain ends on a synchroniser's first stage, whose output would then leave
# through the port.
dict for {clock bits} $scan_chains {
  set flops [dict get $flops_by_clock $clock]
  set count [llength $bits]
  if {[llength $flops] > $count * $longest_chain} {
    error "scan: [llength $flops] flops on $clock need more than $count chains"
  }

  # Edge of the ports
  set pin  [[$design findBTerm scan_in\[[lindex $bits 0]\]] getBBox]
  set edge [lindex [lsort -integer -index 1 [list \
    [list west  [expr {[$pin xMin] - [$die xMin]}]] \
    [list east  [expr {[$die xMax] - [$pin xMax]}]] \
    [list south [expr {[$pin yMin] - [$die yMin]}]] \
    [list north [expr {[$die yMax] - [$pin yMax]}]]]] 0 0]

  # Flops along and away from that edge
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      west  { lappend points [list $y [expr {$x - [$die xMin]}] $flop] }
      east  { lappend points [list $y [expr {[$die xMax] - $x}] $flop] }
      south { lappend points [list $x [expr {$y - [$die yMin]}] $flop] }
      north { lappend points [list $x [expr {[$die yMax] - $y}] $flop] }
    }
  }
  set points [lsort -integer -index 0 $points]

  set ports {}
  foreach bit $bits {
    set pin [[$design findBTerm scan_in\[$bit\]] getBBox]
    lappend ports [list [expr {$edge in {west east} ? [$pin yMin] : [$pin xMin]}] $bit]
  }

  set index 0
  foreach port [lsort -integer -index 0 $ports] {
    set bit   [lindex $port 1]
    set first [expr {$index * [llength $points] / $count}]
    set last  [expr {($index + 1) * [llength $points] / $count - 1}]
    set half  [expr {($first + $last) / 2}]
    set chain [concat \
      [serpentine [lrange $points $first $half] $band -increasing] \
      [serpentine [lrange $points [expr {$half + 1}] $last] $band -decreasing]]
    incr index

    set end [expr {[llength $chain] - 1}]
    while {[regexp $first_stage [[lindex $chain $end] getName]]} {
      incr end -1
    }
    set chain [concat [lreplace $chain $end $end] [lrange $chain $end $end]]

    # Scan input
    set scan_in [$design findBTerm scan_in\[$bit\]]
    if {[llength [[$scan_in getNet] getITerms]] > 0} {
      error "scan: scan_in\[$bit\] already has loads"
    }
    set previous [odb::dbNet_create $design scan_chain${bit}_in]
    port_buffer scan_in_buffer$bit $scan_in [$scan_in getNet] $previous

    # Flops in order
    foreach flop $chain {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $design [$flop getName]_scan]
        [$flop findITerm QN] connect $previous
      }
    }

    # Scan output
    set scan_out [$design findBTerm scan_out\[$bit\]]
    remove_constant [$scan_out getNet]
    port_buffer scan_out_buffer$bit $scan_out $previous [$scan_out getNet]

    puts "scan: chain $bit on $clock, [llength $chain] flops, from [[lindex $chain 0] getName]\
to [[lindex $chain end] getName]"
  }
}
