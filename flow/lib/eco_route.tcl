# ----------------------------------------------------------------------------
# eco_route.tcl : routing only the nets that an ECO changed
# ----------------------------------------------------------------------------

# A routed database read back with no change routes clean: the router's
# first pass over the whole die found 0 markers, and so it did after 205
# threshold swaps alone (run 015 probes). With the second ECO stage's edits
# of run 015 (44 new or moved cells, 205 swaps, 88 changed nets) its first
# pass found 2,500 markers, and 160 were left after the second, beside the
# changed cells (median 1.6 um) and mostly between nets that no change
# touched, which the router rips up and routes again with their pins. Its
# third pass then stopped on DRT-1231, a kept scan flop's SI pin without an
# access point, 25 minutes in, with and without pin access on every pin
# first. The trim stage's 4 and 18 changed nets (2 and 13 new cells) routed
# clean after two passes (runs 015 and 016).
#
# This procedure runs pin access first, as the global route stage does, and
# routes only the changed nets. If the router stops on DRT-1231, every net
# with a pin on a cell within eco_route_window um of a cell on a changed net
# loses its wires too and the route runs again. That serves small changes
# only: on run 015's second stage it would have freed 19,108 nets, since
# the changed nets reach across the die, and still not the stopping pin's.
# Further tries free the nets around the pin that the router names. A
# route that ends with markers its passes could not clear, or further tries
# that stop as well, lead to every signal wire being routed again from its
# guides, in a session of its own: in run 020's trim stage, freeing the
# nets of 2 M3 shorts and every net within 5 um of them (770 nets) brought
# the same 2 shorts back on two more tries, and the full reroute cleared
# them. The first two ECO stages, which change tens to hundreds of cells,
# route every wire at once (eco_route_all). It needs eco_procs.tcl, and
# global_route -start_incremental before the edits.
set eco_route_window 10.0
# After that, up to this many tries in all, each freeing the nets within
# eco_pin_window um of the cell whose pin stopped the router (the remedy
# that served 40 hold buffers on a routed block of this kit).
set eco_route_tries 4
set eco_pin_window 5.0

proc eco_route_incremental {stage antenna_margin nets} {
  set db_block [ord::get_db_block]
  set ordered 0
  foreach net [$db_block getNets] {
    if {[$net getWire] ne "NULL" && [$net isWireOrdered] && ![dict exists $nets [$net getName]]} {
      incr ordered
    }
  }
  if {$ordered > 0} {
    error "eco: $ordered kept wires were ordered by an extraction in this session, which the router misreads; extract with eco_extract"
  }
  if {[dict size $nets] == 0} {
    puts "eco: no nets changed, detailed routing skipped"
    global_route -end_incremental
    global_connect
    check_supplies
    return 0
  }

  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $nets] nets to route, $destroyed wires destroyed"
  global_route -end_incremental
  check_placement -verbose
  global_connect
  puts "eco: [eco_pins_without_access] standard cell pins without an access point before pin access"
  pin_access
  puts "eco: [eco_pins_without_access] standard cell pins without an access point after it"

  set stopped [eco_try_route $stage $antenna_margin]
  if {$stopped eq ""} {
    puts "eco: incremental route passed"
    return 0
  }
  if {[lindex $stopped 0] eq "markers"} {
    eco_route_all_again $stage "ended with [eco_stop_text $stopped]"
    return 1
  }
  set freed [eco_destroy_nearby_wires [eco_changed_boxes $nets] $::eco_route_window]
  incr freed [eco_free_stop $stopped]
  puts "eco: detailed route stopped on [eco_stop_text $stopped]; $freed more nets near the changed cells and there lose their wires and the route runs again"
  for {set try 2} {$try <= $::eco_route_tries} {incr try} {
    set stopped [eco_try_route $stage $antenna_margin]
    if {$stopped eq ""} {
      puts "eco: incremental route passed on try $try"
      return 0
    }
    if {[lindex $stopped 0] eq "markers"} {
      eco_route_all_again $stage "ended on try $try with [eco_stop_text $stopped]"
      return 1
    }
    if {$try == $::eco_route_tries} {
      break
    }
    set freed [eco_free_stop $stopped]
    if {$freed == 0} {
      puts "eco: detailed route stopped on try $try on [eco_stop_text $stopped], and no net near it could be freed"
      break
    }
    puts "eco: detailed route stopped on try $try on [eco_stop_text $stopped]; $freed nets there lose their wires"
  }
  eco_route_all_again $stage "did not pass in $::eco_route_tries tries"
  return 1
}

proc eco_route_all_again {stage reason} {
  puts "eco: the incremental route $reason; every signal wire is routed again in a session of its own"
  eco_destroy_signal_wires
  eco_route_fresh_session $stage
}

# Routes and returns "" if the route passed. Otherwise returns {pins LIST},
# the pins that the router named in DRT-1231 as without an access point
# (the error's own message holds only its number), or {markers LIST}, each
# marker that the route left as {box nets}, box in database units. Any
# other error stops the stage.
proc eco_try_route {stage antenna_margin} {
  utl::teeStringBegin
  set failed [catch {eco_detailed_route $stage $antenna_margin} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return ""
  }
  if {[regexp {route markers: [0-9]+ left in (\S+)} $message -> report]} {
    return [list markers [eco_route_markers $report]]
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {set pin}]
  return [list pins $pins]
}

# The markers of a detailed route report, each as {box nets}
proc eco_route_markers {report} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set channel [open $report]
  set markers {}
  set nets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap {match net} [regexp -all -inline {net:(\S+)} $sources] {set net}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
      lappend markers [list $box $nets]
      set nets {}
    }
  }
  close $channel
  return $markers
}

proc eco_stop_text {stopped} {
  lassign $stopped kind items
  if {$kind eq "markers"} {
    return "[llength $items] markers"
  }
  if {[llength $items] == 0} {
    return DRT-1231
  }
  return $items
}

# Frees the wires where the router stopped on pins without an access point
# and returns how many: every signal net with a pin on a cell within
# eco_pin_window um of a stopping pin's cell.
proc eco_free_stop {stopped} {
  set boxes [eco_stopping_pin_boxes [lindex $stopped 1]]
  if {[llength $boxes] == 0} {
    return 0
  }
  return [eco_destroy_nearby_wires $boxes $::eco_pin_window]
}

# Boxes of the cells on the changed nets
proc eco_changed_boxes {nets} {
  set boxes {}
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The cells whose pins the router found without an access point
proc eco_stopping_pin_boxes {pins} {
  set boxes {}
  foreach pin $pins {
    if {[string first / $pin] < 0} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      puts "eco: no cell for the stopping pin $pin"
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Writes the database with every signal wire destroyed and routes it from
# its guides in a new session, which saves the stage. In the same session,
# after two aborted routes, the router stalled at 847 markers from its 5th
# to its 64th pass (run 017); no full route that no aborted one preceded
# (5_2, 5_3 and 5_4 in every run) ever did.
proc eco_route_fresh_session {stage} {
  global_connect
  set unrouted $::build_dir/${stage}.unrouted.odb
  write_db $unrouted
  set ::env(BLOCK) $::block
  set ::env(ECO_STAGE) $stage
  exec openroad -no_init -no_splash -exit flow/lib/eco_reroute.tcl >@ stdout 2>@ stderr
  file delete $unrouted
}

# Destroys the wires of every signal net with a pin on a cell within window
# um of one of the boxes (in database units), and returns how many.
proc eco_destroy_nearby_wires {cell_boxes window} {
  set db_block [ord::get_db_block]
  set margin [expr {round($window * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set boxes {}
  foreach cell_box $cell_boxes {
    lassign $cell_box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set destroyed 0
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach window_box $boxes {
      lassign $window_box x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  return $destroyed
}

# Signal pins of standard cells with no access point in the database
proc eco_pins_without_access {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        incr count
      }
    }
  }
  return $count
}
