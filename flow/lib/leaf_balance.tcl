# ----------------------------------------------------------------------------
# leaf_balance.tcl : bringing the leaves of built clock trees within a window
# ----------------------------------------------------------------------------
#
# A leaf is a clock net that drives registers. Leaves far from their tree's
# root arrive later than those near it. The mark lies half the window below
# the latest leaf, and every leaf below it gets small delay buffers ahead of
# its driver, each driving one buffer input, so that each adds a small,
# even step. Each round adds one buffer to a leaf: in the first round to
# the leaves short of the mark by more than a step that errs long, in
# later rounds to those short by more than half the step that the leaf's
# own buffers measured, or half the 90th percentile of all measured steps
# for a leaf that has none yet. One a round, since a step ranged from 25 to
# 48 ps, and a leaf moves as its siblings' buffers change their parent's
# load. A leaf then ends within about half a step of the mark.
#
# The tree builder also leaves nets that drive registers and further
# buffers both. A delay ahead of such a net's driver would delay every
# leaf below it, so its registers move first behind a buffer of their own,
# which makes them a leaf of their own.
#
# Needs clock_tree.tcl (tree_passes, arrival, mean) and a timing session
# with parasitics estimated.

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Clock pins of the registers on a net: no buffer, macro, block or clock gate
proc leaf_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[tree_passes $inst] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend registers $iterm
  }
  return $registers
}

proc leaf_arrival {net} {
  set arrivals [lmap iterm [leaf_registers $net] {arrival $iterm}]
  return [expr {$arrivals eq {} ? {} : [mean $arrivals]}]
}

proc leaf_is_mixed {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [tree_passes [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# A placed buffer at a point, its output on a new clock net
proc leaf_new_buffer {name master x y} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
    error "leaf balance: a cell or net named $name is already there"
  }
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Moves a mixed net's registers behind a buffer beside the net's driver
# and returns the new leaf net. Beside the driver, the new buffer drives
# the registers' wire itself, and a delay buffer ahead of it later sees a
# short input wire: placed at the registers' centroid, one BUFx2 ahead of
# it took 41 to 45 ps against 25 to 28 elsewhere.
proc leaf_split {net master tag} {
  set registers [leaf_registers $net]
  set box    [[[leaf_driver $net] getInst] getBBox]
  set name   [string map {[ _ ] _ . _ \\ {}} [$net getName]]_${tag}_split
  set buffer [leaf_new_buffer $name $master [$box xMin] [$box yMin]]
  set held   [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  $net setDoNotTouch $held
  set leaf [[$buffer findITerm Y] getNet]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf
  }
  return $leaf
}

# One buffer ahead of a leaf's driver, placed on the driver
proc leaf_delay {net master name} {
  set driver [[leaf_driver $net] getInst]
  set input  [$driver findITerm A]
  set above  [$input getNet]
  set box    [$driver getBBox]
  set buffer [leaf_new_buffer $name $master [$box xMin] [$box yMin]]
  set held   [$above isDoNotTouch]
  $above setDoNotTouch 0
  [$buffer findITerm A] connect $above
  $input disconnect
  $above setDoNotTouch $held
  $input connect [[$buffer findITerm Y] getNet]
}

# A leaf can take delay ahead of its driver when that driver is a buffer
# that the flow may touch.
proc leaf_can_delay {net} {
  set driver [leaf_driver $net]
  if {$driver eq {}} {
    return 0
  }
  set inst [$driver getInst]
  if {![tree_passes $inst] || [$inst isDoNotTouch]} {
    return 0
  }
  set input [$inst findITerm A]
  return [expr {$input ne "NULL" && [$input getNet] ne "NULL"}]
}

# Balances the leaves in place. Options (a dict): window, guess (ps a
# buffer, erring long), rounds, buffer and split (masters), tag (a name part
# that keeps cell names of different calls apart), before and after (the
# scripts run around each round's edits: legalising and new parasitics).
# The mark is the latest leaf less half the window, taken once at the start.
# Returns a dict with the figures before and after.
proc balance_leaves {leaves options} {
  set window [dict get $options window]
  set guess  [dict get $options guess]
  set tag    [dict get $options tag]
  # In name order: a handle's text is its address, which varies from run to
  # run, and the order of the leaves is the order of the new cells, which
  # the global router follows (runs 020 and 021 numbered 908 cells apart).
  set leaves [lmap entry [lsort -unique -index 0 [lmap leaf $leaves {
    list [$leaf getName] $leaf
  }]] {lindex $entry 1}]

  set arrivals [lmap leaf $leaves {leaf_arrival $leaf}]
  set first_min [tcl::mathfunc::min {*}$arrivals]
  set first_max [tcl::mathfunc::max {*}$arrivals]
  set mark [expr {$first_max - $window / 2.0}]

  # Mixed nets short of the mark by more than half the window give up
  # their registers first; the new buffer takes about a step.
  uplevel #0 [dict get $options before]
  set split 0
  set kept {}
  foreach leaf $leaves arrival $arrivals {
    if {[leaf_is_mixed $leaf] && $mark - $arrival > $window / 2.0} {
      lappend kept [leaf_split $leaf [dict get $options split] $tag]
      incr split
    } else {
      lappend kept $leaf
    }
  }
  set leaves $kept
  uplevel #0 [dict get $options after]

  set delay {}
  set history {}
  set total 0
  set default_step $guess
  for {set round 0} {$round < [dict get $options rounds]} {incr round} {
    set added {}
    set before {}
    set skipped {}
    # Every arrival is read before the first edit of the round: read
    # after a sibling's new buffer, whose nets have no parasitics yet, an
    # arrival came out up to 40 ps early.
    set now [lmap leaf $leaves {leaf_arrival $leaf}]
    uplevel #0 [dict get $options before]
    foreach leaf $leaves arrival $now {
      set name    [$leaf getName]
      # One buffer a round, since a leaf's step and its siblings' moves
      # are known only once measured.
      if {$round == 0} {
        set count [expr {$mark - $arrival >= $guess ? 1 : 0}]
      } else {
        set step  [expr {[dict exists $delay $name] ? [dict get $delay $name] : $default_step}]
        set count [expr {$mark - $arrival >= $step / 2.0 ? 1 : 0}]
      }
      if {$count <= 0} {
        continue
      }
      if {[leaf_is_mixed $leaf] || ![leaf_can_delay $leaf]} {
        lappend skipped $name
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        leaf_delay $leaf [dict get $options buffer] [string map {[ _ ] _ . _ \\ {}} $name]_${tag}${round}_$index
      }
      dict set added $name $count
      dict set before $name $arrival
    }
    uplevel #0 [dict get $options after]
    set count [tcl::mathop::+ 0 {*}[dict values $added]]
    incr total $count
    puts [format "leaf balance %s %d: mark %.1f ps, %d of %d leaves, %d buffers" $tag $round $mark \
      [dict size $added] [llength $leaves] $count]
    if {[dict size $added] == 0 && $round > 0} {
      break
    }
    set block [ord::get_db_block]
    dict for {name count} $added {
      set gained [expr {[leaf_arrival [$block findNet $name]] - [dict get $before $name]}]
      dict set delay $name [expr {max($gained / $count, 1.0)}]
      dict lappend history $name [format "%.1f+%d:%.1f" [dict get $before $name] $count $gained]
    }
    set steps [lsort -real [dict values $delay]]
    if {$steps ne {}} {
      set default_step [lindex $steps [expr {int(0.9 * ([llength $steps] - 1))}]]
    }
  }
  set arrivals [lmap leaf $leaves {leaf_arrival $leaf}]
  set skipped {}
  foreach leaf $leaves {
    set arrival [leaf_arrival $leaf]
    if {$mark - $arrival > $window / 2.0} {
      set why [expr {[leaf_is_mixed $leaf] ? "drives buffers too" : \
        ([leaf_can_delay $leaf] ? "at the rounds' end" : "driver not a free buffer")}]
      lappend skipped [format "%s %.1f, %s" [$leaf getName] $arrival $why]
    }
  }
  foreach line $skipped {
    puts "leaf short of the window: $line"
  }
  set latest [lsort -real -decreasing -index 1 [lmap leaf $leaves {list [$leaf getName] [leaf_arrival $leaf]}]]
  foreach pair [lrange $latest 0 4] {
    lassign $pair name arrival
    puts [format "latest leaf: %s %.1f (%s)" $name $arrival \
      [expr {[dict exists $history $name] ? [join [dict get $history $name] ", "] : "no buffers"}]]
  }
  set skipped [llength $skipped]
  set result [dict create mark $mark split $split buffers $total skipped $skipped step $default_step \
    first_min $first_min first_max $first_max \
    min [tcl::mathfunc::min {*}$arrivals] max [tcl::mathfunc::max {*}$arrivals] \
    leaves $leaves]
  puts [format "leaves %s: %.1f to %.1f ps before, %.1f to %.1f ps after, over %d leaves; %d split, %d buffers, 90th percentile step %.1f ps, %d still short of the window" \
    $tag $first_min $first_max [dict get $result min] [dict get $result max] [llength $leaves] \
    $split $total $default_step $skipped]
  return $result
}
