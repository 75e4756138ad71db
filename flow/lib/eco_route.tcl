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
# Only if that stops as well is every signal wire routed again from its
# guides. The first two ECO stages, which change tens to hundreds of cells,
# route every wire at once (eco_route_all). It needs eco_procs.tcl, and
# global_route -start_incremental before the edits.
set eco_route_window 10.0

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
    return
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

  if {![catch {eco_detailed_route $stage $antenna_margin} message]} {
    puts "eco: incremental route passed"
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set freed [eco_destroy_nearby_wires $nets $::eco_route_window]
  puts "eco: detailed route stopped with $message; $freed more nets near the changed cells lose their wires and the route runs again"
  if {![catch {eco_detailed_route $stage $antenna_margin} message]} {
    puts "eco: incremental route passed on the second try"
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "eco: detailed route stopped again with $message; every signal wire is routed again"
  eco_destroy_signal_wires
  eco_detailed_route $stage $antenna_margin
}

# Destroys the wires of every signal net with a pin on a cell within window
# um of a cell on one of the changed nets, and returns how many.
proc eco_destroy_nearby_wires {nets window} {
  set db_block [ord::get_db_block]
  set margin [expr {round($window * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set boxes {}
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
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
